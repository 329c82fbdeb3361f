Virus activity and power of each partition instance
===================================================

The workload's virus window was recorded at gate level and its power taken for each
level and partition instance (``doc/power.rst`` says how). The layouts are the signed-off
ones of ``runs/idp_part_signoff_2.rst`` and ``runs/idp_top_signoff_3.rst``, named by the
checksums of their DEF files:

=========  ==============  ==================================================================
level      file            sha256
=========  ==============  ==================================================================
idp_top    ``finish.def``  ``9689ef3b2493d6d5cd7deaa0ec66dc28695b43566cff5acf9450cfc4bb2385c8``
idp_part   ``finish.def``  ``db77cbb49f62fdd44f0f8aa8c6f15d6af21e6d9f86c3b6876ffe3c072e142``
=========  ==============  ==================================================================

``make activity`` took 37 seconds: the workload run on both final netlists passed and
gave the window, 685 to 2515 ns, and the window run stopped at 2,515,000 ps. All
698,417 cell pins took their nets' activity::

    SAIF PINS: 169985 cells, 698417 pins annotated from their nets, 0 pins on nets the simulation did not record
    ACTIVITY: virus window 685 to 2515 ns of the workload run, in build/activity/idp_top.saif

``make virus-check`` passed::

    VIRUS: window 685 to 2515 ns, 1830 cycles of 1.000 ns; trace 1830 cycles, SAIF 1830 ns with 1830 clk cycles
    VIRUS: clock gates 241, open through the window 241
    VIRUS: snd0          896  1792  49.0%            13  100.0%
    VIRUS: inv           448  7168  24.5%            13  100.0%
    VIRUS: IDs sent 7168, sent again 0; results 7168: unique 6372, duplicate 0, collision 796
    VIRUS: owners within 0.0% of their mean, limit 10%
    VIRUS: results 3.92 IDs a cycle, at least 3.41; batch interval 266 cycles, at most 300
    VIRUS: ingest accepted a beat in 83.4% of the cycles and was idle for the last 277
    VIRUS PASS

The other three send streams read as ``snd0``. Both planted cases were caught
(``make virus-cases``).

``make power-virus`` took 70 seconds with the activity. The timing engine found an
activity for every pin. At the typical corner, in mW:

=======================  ========  =========  =========  ========  ========  =========  ============
block                    cells mW  macros mW  access mW  total mW  x1.25 mW  on macros  X as data mW
=======================  ========  =========  =========  ========  ========  =========  ============
idp_top own                  21.2       27.9       24.0      73.1      91.4        71%          74.5
u_part0                      16.3       33.4       24.0      73.8      92.2        78%          74.9
u_part1                      16.4       33.4       24.0      73.8      92.3        78%          75.0
u_part2                      16.4       33.4       24.0      73.8      92.3        78%          75.0
u_part3                      16.4       33.4       24.0      73.9      92.3        78%          75.0
idp_top with partitions      86.8      161.6      120.0     368.4     460.5        76%         374.2
=======================  ========  =========  =========  ========  ========  =========  ============

Macros and access together are the fixed part: the kit's typical-only Liberty figures
and the limits' access figures. Every figure that holds them is an estimate. The last
column takes each net's unknown time as random data.

Against sign-off on the same layouts:

=======================  ===========  =======  ==========
figure                   sign-off mW  here mW  difference
=======================  ===========  =======  ==========
partition, total               73.9     73.8      -0.2%
partition, cells               16.4     16.3      -0.5%
top, cells of its own          21.5     21.2      -1.1%
whole design                  369.1    368.4      -0.2%
=======================  ===========  =======  ==========

The partition's sign-off report of this layout had been replaced by a run on a newer
layout (``finish.def`` ``2424bed0f35c``, 74.2 mW) by the time of this run, so the
target printed its comparison as ``idp_part another layout``. The partition row above
is taken from the figures of ``runs/idp_part_signoff_2.rst`` (73.93 mW, 57.54 mW of it
in the macros).

Not checked here: glitches (zero-delay simulation), toggles through the macros' X read
data, which the last column bounds at 5.8 mW, and the ingest, which is idle for the last
277 cycles of the sign-off window. The SRAM power views are typical only.
