Clock-tree clustering against skew
==================================

Run ``full_w16`` met the clock limits with no margin. On its routed database the clk_core
registers spread from 170.7 ps to 251.2 ps at FF (80.5 ps of skew outside the schedule with the
SRAMs) and the latest register sat at 335 ps at SS. The earliest registers are readout flops
east of the keep-out and the latest are ingest flops in the north-west corner, the farthest
leaves from the tree's centre. Their clock paths share the port, the two repeaters to the root
and the first level. Below that the north-west branch is loaded more heavily, with 48 ps,
38 ps, 40 ps and 47 ps at the second, third, fifth and leaf levels against 22 ps to 29 ps on
the east branch. The gated branches are not the cause, since their registers arrive between
176 ps and 223 ps at FF, inside the spread of the free-running ones.

We rebuilt the register tree on run ``full_w16``'s placed database (``5_3_place.odb``) with the
tree stage of commit ``ad1ae36`` and a changed setting each time, and read every clk_core
register's arrival (midpoint of early and late) with ``scripts/clock_spread.tcl``, which
uses placement parasitics and clock wires on M5, one corner a session. The SRAMs are not on the tree at this stage.

.. list-table::
   :header-rows: 1

   * - Trial
     - Setting
     - SS mean / max (ps)
     - SS spread (ps)
     - FF mean / max (ps)
     - FF spread (ps)
   * - A
     - clusters of 30 within 60 um (as run ``full_w16``)
     - 304.9 / 350.6
     - 66.9
     - 205.7 / 256.9
     - 70.8
   * - B
     - clusters of 20 within 40 um
     - 309.3 / 346.5
     - 51.8
     - 207.8 / 248.9
     - 54.4
   * - C
     - as A, with ``-balance_levels``
     - 304.9 / 350.6
     - 66.9
     - 205.7 / 256.9
     - 70.8
   * - D
     - as B, ``BUFx24`` root and trunk buffers
     - 338.4 / 378.0
     - 76.5
     - 231.3 / 273.9
     - 72.7
   * - E
     - clusters of 15 within 30 um
     - 310.9 / 349.9
     - 68.7
     - 209.1 / 254.8
     - 64.8

Smaller clusters give the dense north-west region more leaves, so its upper levels drive less
load, and trial B took 15 ps off the spread at SS and 16 ps at FF. Smaller still (E) added a
level in places and lost it again. ``-balance_levels`` built the same tree. The flow now uses
B. The latest register stays about 346 ps at SS with placement parasitics, and run
``full_w16`` read 335 ps routed where trial A reads 351 ps, so we expect about 331 ps routed.
That is inside 350 ps but not under the 320 ps we would like for margin. The port, the two
repeaters and the root take about 110 ps of it, and no trial here changed that.

Not checked here: the SRAM taps and the hold repair of the full tree stage, and any routed
figure. The next full run measures both.

Clock gates as sinks
--------------------

Run ``r2`` (commit ``2d59d62``, the new RTL with the settings above) read a latest register of
359 ps at SS with placement parasitics after its tree stage, and a mean of 335 ps against
309 ps in trial B. Its register trunk carried two delay buffers (``delaybuf_24`` and
``delaybuf_25``, 42 ps) that the builder adds to the register tree to match the gated
branches, and a clock gate stood 150 um from its leaf driver. The gates are the top tree's
sinks, clustered four within 50 um by default. We stopped run ``r2`` and rebuilt its tree on
its placed database:

.. list-table::
   :header-rows: 1

   * - Trial
     - Setting
     - SS mean / max (ps)
     - SS spread (ps)
     - FF mean / max (ps)
     - FF spread (ps)
   * - H
     - as run ``r2``
     - 335.2 / 359.4
     - 48.8
     - 224.7 / 248.2
     - 42.9
   * - F
     - gates clustered in pairs within 30 um
     - 312.1 / 332.4
     - 38.2
     - 209.6 / 230.2
     - 34.6
   * - G
     - as H, with ``-no_insertion_delay``
     - 334.3 / 418.9
     - 143.3
     - 225.1 / 286.2
     - 104.3

With pairs of gates no gate is left far from its driver, no delay buffer lands on the register
trunk and no far-sink buffer is needed. The flow uses F from commit ``022fb22`` on.
