# Committed hand-off views

This folder holds the views that the top level reads, committed at release:

| file | made by `make views` as | contents |
|---|---|---|
| `wse_engine.lef` | `build/views/wse_engine.lef` | abstract: outline, signal pins on their planned edge and layer, VDD and VSS on M8 and M9, obstructions on M1 to M7 |
| `wse_engine_slow.lib` | `build/views/wse_engine_slow.lib` | Liberty at SS, functional mode, written in a session with the SS corner only |
| `wse_engine_fast.lib` | `build/views/wse_engine_fast.lib` | Liberty at FF, functional mode, written in a session with the FF corner only |

They are copies, never edited by hand. At release, after `make signoff` (which runs `make views` on the ECO result):

    cp build/views/wse_engine.lef build/views/wse_engine_slow.lib build/views/wse_engine_fast.lib views/

The sign-off check `rebuilt` then holds each committed copy to the one just built (`[[rebuilt]]` in
`signoff/wse_engine.toml`). The other views (GDS, netlist, SPEF, SDC of both modes) stay in `build/views`, see the
integration notes, section Views.
