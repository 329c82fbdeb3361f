Buffer behind a sized clock gate
================================

After the send drain's TKEEP change in the RTL, the rebuilt partition's clock spread grew
from 60 ps to 99 ps at the slow corner, above the specification's 80 ps::

    CLOCKS: slow latency 185.9 to 285.0 ps, spread 99.1 ps

Cause
-----

The latest clock pin was ``u_verdict.g_lane[3].hold[0][12]``. Its gate,
``u_verdict.g_lane[3].u_hold_gate.u_icg``, had been sized up to drive its 36 registers
directly. The clock tree stage adds a buffer behind any gate that drives registers with
no buffer, to give small gated clocks a tree, and it took this gate for one of them. The
added BUFx4 drove all 36 registers with a slew of 89 ps and 70 ps of delay::

    36   21.41   88.84   69.57  283.44 ^ u_verdict.g_lane[3].u_hold_gate.u_icg_leaf3964/Y (BUFx4_ASAP7_75t_R)

Fix
---

The buffer is now added only where a gate drives ten registers or fewer and no buffer.
No gate of the present netlist qualifies.

=====================================  ==========  ==========
final layout, extracted                before      after
=====================================  ==========  ==========
clock spread, slow corner              99.2 ps     55.6 ps
clock spread, fast corner              54.8 ps     34.4 ps
setup slack, slow corner               13.3 ps     27.3 ps
hold slack, fast corner                6.5 ps      6.0 ps
=====================================  ==========  ==========
