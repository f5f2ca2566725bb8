Global route
============

.. image:: global_route.png
   :width: 600

The first global route of the tree stage's database stalled. After the first pass it started
its extra iterations against overflow and then sat in the ninth one for over ten minutes::

   [INFO GRT-0002] Maximum degree: 22784
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 9/50

The net of degree 22,784 is ``scan_en``, which reaches the SE pin of every scan flop from one
port buffer. It is held constant by case analysis in both modes, so neither the electrical
repair after placement nor any later one saw it, and its driver was far over its load limit
as well. The route stage now lifts the case analysis, buffers that net with repair_design and
sets the case analysis again before routing. The repair found exactly one slew and one
capacitance violation and inserted 2,217 buffers on that one net (2% of cell area). The
largest degree fell to 272, and global routing took 2 minutes:

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage
     - Overflow
   * - M2
     - 40.9%
     - 0
   * - M3
     - 36.3%
     - 0
   * - M4
     - 22.5%
     - 0
   * - M5
     - 4.5%
     - 0
   * - M6
     - 10.8%
     - 0
   * - M7
     - 0.1%
     - 0
   * - Total
     - 20.6%
     - 0

Total wire length is 940,466 um over 103,906 nets. With the global routes' parasitics the
clock-gate enables of the carrier table fail again (worst -54.4 ps, 133 endpoints, TNS
-3.3 ns), and hold at -15.6 ps (1,035 endpoints, mostly scan inputs), so the stage repairs
both and routes the changed nets again. Setup repair on global-route parasitics is slow at
this size (about 8 minutes against 4 on placement parasitics), and it stopped 3 ps short of
its 5 ps margin::

   final |  2 |  312 |  166 |  4 | 13 | +0.1% |  1.913 | ... | u_carrier_table.g_carrier\[57\].u_segment_gate.u_icg/ENA
   [WARNING RSZ-0062] Unable to repair all setup violations.
   final |  0 | 1052 |    0 | +0.3% |   5.007 |   0.000 | u_carrier_table.c_init[54]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 1052 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree stage
     - Global route, before repair
     - Global route, after repair
   * - Setup WNS at SS (ps)
     - +9.8
     - -54.4
     - +1.7
   * - Setup TNS (ns)
     - 0
     - -3.3
     - 0
   * - Hold WNS, worst corner (ps)
     - +4.9
     - -15.6
     - +4.2
   * - Hold buffers
     - 6,006
     - 6,006
     - 7,058 (515 um2, 3.0% of cell area)
   * - Cell area, taps included (um2)
     - 16,617
     - 17,142
     - 17,235
   * - SLVT share of cells
     - 1.6%
     - not counted
     - 1.8%
   * - Overflow
     - none
     - 0
     - 0

The repairs leave the clock trees alone, so the clock-schedule check on this database reads as
on the tree stage's: at SS the latest ``clk_core`` register is at 342 ps, skew outside the
schedule is 58 ps, and every SRAM is within 11 ps of its plan.

Detailed routing was started on this database with 8 threads and stopped by hand before it
finished, because the session ended. Pin access took 5 minutes, and the first pass covered
60% of the design in 13 minutes::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 8801 violations.
       Completing 50% with 8801 violations.
       Completing 60% with 17283 violations.

At that rate the first pass alone needs about 22 minutes, and the later passes, which clear
the markers, come on top.
No routed database, GDS or extracted timing exists yet.

What was not done: the congestion map was not drawn, since no layer is above 41% and none
overflows.

A second attempt at detailed routing on the same database ran with 12 threads and was stopped
by hand when the first pass stood at 80% after 14 minutes, because it could not finish before
the session's end and its memory had reached 35.6 GB of the machine's 48::

       Completing 70% with 17283 violations.
       elapsed time = 00:11:42, memory = 31999.80 (MB).
       Completing 80% with 22224 violations.
       elapsed time = 00:14:16, memory = 35610.58 (MB).

Twelve threads gained little over eight on the first pass, and the memory grows with the
thread count, so the next routed run should use eight threads and a full session window.
