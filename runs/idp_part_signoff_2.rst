Partition sign-off passes
=========================

After the verdict-return, TLAST and assertion changes, the partition was rebuilt and run
whole (``make signoff-idp_part``, which records the figures in ``runs/signoff.csv``). The
run took about 8 minutes and ended::

    SIGNOFF PASS idp_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==========================  ====================================================
item                        figure
==========================  ====================================================
setup, func, SS             +23.3 ps (TT +98.3, FF +137.7)
hold, func, FF              +7.2 ps (SS +27.1)
shift, SS setup / FF hold   +7.64 ns / +7.2 ps
clock skew, latency         24.5 ps, 207.7 ps at SS, slew 27.1 ps
port skew                   12.8 ps
power under the workload    73.9 mW, 57.5 mW of it in the macros
IR drop                     0.41% (2.87 mV) against 0.8%
cells                       27,153 synthesized, 33,839 placed, utilization 56.3%
coverage                    99.0% of lines, 98.4% of branches
mutants                     100% of all, 95% of control logic
DRC, router violations      0 and 0 (14,198 markers in rules that stock blocks break)
==========================  ====================================================

Notes of the run: the SRAM views are typical only, so paths through the macros and the
macro power are estimates; the DRC deck ran on a sample of the die's windows; LVS traced
metal to the cells' pins, since the kit has no LVS deck. The bench tests the partition in
place as ``dut.u_part0`` to ``dut.u_part3``, and its power is ``u_part0``'s.

The partition's IR maps (``doc/images/ir/idp_part_vdd.png``, ``idp_part_vss.png``, drawn by
``scripts/ir_map.py`` from this run's voltage files) have their worst points at the send
buffers' centres, 2.9 mV, where the analysis feeds in each macro's current.
