Release run r9 (release 1.3)
============================

.. image:: r9.png
   :width: 600

Release 1.3's routed block with the 53 spare clusters and the revision ties and their partners
in green (``make picture ODB=build/rmm/8_final.odb VIEW=cells RES=0.25 HIGHLIGHT="spare_*
u_ahb.u_revision.*"`` on this run's final database).

How it ran
----------

A clean clone of commit ``5937356`` in a build folder of its own ran ``make signoff
NUM_THREADS=8 SIGNOFF_ARGS=--record`` from 15:59:42 to 20:08:05 (4 h 8 min), and then ``make
handoff NUM_THREADS=8`` in the same folder. Nothing in the clone changed while it ran. Commit
``5937356`` differs from run r8's ``185839a`` by the ECO stage's clock leaf split and the fault
``slvt_swap`` (``1248cfc``, both in ``runs/r8.rst``) and by run records.

Other jobs ran beside it on the machine: the ECO stage and sign-off of the same inputs in r8's
folder (below), and from 19:17 release 1.4's run ``r10``. Detailed routing was stopped
(SIGSTOP) for 6 min 13 s from 17:03:47, when sign-off in r8's folder left too little memory for
the router's growth, and then continued. Its times below include that pause.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 1.2 min
     - netlist byte for byte r8's (87,696 cells, sign-off size)
   * - floorplan to detailed placement, spares
     - 7.5 min
     - placed database and ``spares.tsv`` byte for byte r8's
   * - clock trees and taps
     - 15.5 min
     -
   * - global route and repair
     - 13 min
     -
   * - detailed route
     - 2 h 9 min (router 2 h 5 min, 6 min of it stopped)
     - routed database byte for byte r8's: 0 markers after seven passes (36,124, 4,260, 2,888,
       62, 6, 6, 0), peak 30.9 GB
   * - ECO
     - 27 min
     - routed setup -11.7 ps at SS and hold -2.0 ps at FF before it; two clock leaves split
       (below); 3 cells resized for setup; 147 hold buffers; route to 0 markers (2,363, 92, 28,
       10, 0), peak 31.8 GB; setup +1.3 ps and hold +6.6 ps after it (flow's extraction)
   * - final, GDS, views
     - 11 min
     -
   * - sign-off command
     - 35 min
     - SIGNOFF PASS
   * - clock schedule, own checks
     - 9 min
     - pass
   * - hand-off
     - 12 min
     - five models and hold models match the block, the probe fails as it should, pins and
       clock schedule pass; ``SHA256SUMS`` below

The clock leaf split of the ECO stage (log of stage ``7_3_eco``):

.. code-block:: text

   clock leaf: clknet_2_1_0_u_carrier_table.g_carrier\[14\].common_clk gave 6 of its 15 sinks to clkbuf_split_1
   clock leaf: clknet_2_3_0_u_carrier_table.g_carrier\[19\].common_clk gave 8 of its 12 sinks to clkbuf_split_2
   clock leaf: 2 leaves split

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rmm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   PASS  clocks       22 of 22 items passed
           slew/func/TT: 53.715 ps (at most 60), u_carrier_table.c_init[714]$_DFF_P_/CLK; 0 of 23089 pins over
   PASS  slack        42 of 42 items passed
           setup/func/SS: 0.001323 ns, u_grid_writer.word_carrier[0]$_DFF_P_/QN to u_carrier_table.g_carrier[43].u_segment_gate.u_icg/ENA
           hold/func/FF: 0.006558 ns, u_ingest.u_columns.g_column[16].systematic_bits[6]$_DFF_P_/QN to ...parity_bits[5]$_DFF_P_/SI
   PASS  ir           2 of 2 items passed
           drop/VDD: 1.4604 % (at most 3), drop/VSS: 1.2074 %
   PASS  faults       6 of 6 items passed
   figures: synth_cells=87696 cell_area_um2=16449 wire_length_um=8.2697e+05 power_mw=82.99 setup_slack_ns=0.001323 hold_slack_ns=0.006558

Hold reads +26.6 ps at SS, +13.8 ps at TT and +6.6 ps at FF, and setup +1.3 ps at SS, +198.0 ps
at TT and +266.0 ps at FF in the func mode; the shift mode's hold is the same and its setup
+33.3 ps at SS. Every check passed, DRC (on the 107 of 532 windows that the command draws), LVS,
grid, electrical, equiv, rtl, gatesim and mutants among them. The mutant check left survivors
3, 99 and 110 (``runs/mutants_baseline.rst``). ``runs/signoff.csv`` comes from this run (row
``rmm``).

Own checks
----------

.. code-block:: text

   clock     corner   mean_ps    max_ps   skew_ps     limit      (routed wires)
   clk_core  SS         288.5     326.6      60.3    350/80
   clk_mod   SS         161.3     202.5      46.3    350/80
   clk_core  FF         200.1     238.9      58.1    350/80
   worst SRAM offset: u_cbuf_bank1 -11.6 ps at FF; u_context_ram -5.2 ps at SS
   xcheck: pass, 0 unknown samples of control outputs after reset
   switch_check: pass, longest switch 9 core cycles against 10
   scan shift: pass, 8 chains, 22873 flops, 64-bit pattern
   spare cells         1121 cells, 143.3 um2, 0.88% of standard-cell area, in neither share below
   hold buffers        1512 cells, 110.2 um2, 0.68% of standard-cell area, limit under 10%  pass
   SLVT share          2589 of 97801 cells, 2.65%, limit 28%  pass
   utilization         56.1% of 47107.3 um2 (core less keep-out), starting target 53%
   spare check (global route and final): revision byte 0x20, partner ties at most 0.31 um from their ties, passed

On the global routes the clock schedule read ``clk_core`` at 316.4 ps and skew 54.3 ps at SS
(run r3's routing shift added), and every SRAM within 11.6 ps of plan.

Spares
------

From the spare stage's report (``reports/spares.txt``): 53 clusters (2 on ``hclk``, 2 on
``clk_mod``, 49 on ``clk_core``) of 21 cells each, 143.0 um2, 0.93% of the 15,438.7 um2 of
standard cells before the spares. Farthest register from a cluster of its clock: 17.4 um
(``hclk``), 13.6 um (``clk_mod``), 26.7 um (``clk_core``). The ``clk_mod`` reset synchronizer
lies 133.5 um from the nearest ``clk_mod`` cluster (listed in the README).

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Per cluster
   * - ``DFFHQNx1`` (plain flop, D tied, clocked)
     - 212
     - 4
   * - ``NAND2x1``, ``NOR2x1``
     - 159 each
     - 3 each
   * - ``INVx1``
     - 106
     - 2
   * - ``AND2x2``, ``OR2x2``, ``AOI22x1``, ``OAI22x1``, ``XOR2x2``, ``AO22x1`` (the MUX2), ``BUFx2``
     - 53 each
     - 1 each
   * - ``TIELOx1``, ``TIEHIx1``
     - 53 each
     - 1 each

Eight more ``TIELOx1`` and ``TIEHIx1`` pairs drive the revision byte. The layout figures count
1,121 spare cells at 143.3 um2 on the final database, outside the hold-buffer and SLVT shares.

Own targets against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.1 (``r5``)
     - r9
     - Status
   * - Hold at FF, at least +5 ps
     - +4.8 ps
     - +6.6 ps (sign-off)
     - met
   * - ``clk_core`` insertion at SS, at most 330 ps
     - 340.4 ps
     - 326.6 ps, skew 60.3 ps
     - met
   * - SRAM offsets within 12 ps at SS and FF
     - 14.6 ps
     - worst 11.6 ps (``u_cbuf_bank1``, FF), 5.2 ps at SS
     - met
   * - Detailed route within 3 h, under 36 GB
     - 4 h 30 min, 41.1 GB
     - 2 h 9 min with a 6 min pause, 30.9 GB
     - met
   * - ``make signoff`` about 6 h
     - 7 h 40 min
     - 4 h 8 min
     - met
   * - Setup at SS (no target)
     - +15.3 ps
     - +1.3 ps
     - thinner

Rebuild in r8's folder
----------------------

Before this run reached its ECO stage, r8's folder pulled ``5937356`` and ran ``make signoff
NUM_THREADS=8 SIGNOFF_ARGS=--record`` again from the ECO stage, on r8's routed database. Its
ECO stage wrote the same final DEF as this run's (hashes below). Its sign-off ended
``SIGNOFF FAIL rmm: 26 passed; failed: drc, lvs``, with 230 cells and 5,361 shapes of the
database missing from the GDS: make had kept r8's GDS, since the DEF comes from a rule without a
recipe and make judged the GDS by the DEF's old date. Commit ``ad7ee35`` makes the GDS and the
hand-off's netlist and SPEF depend on the final database too. ``make gds`` at ``ad7ee35`` then
wrote a new GDS, and ``signoff run --only lvs,drc`` on it passed both. A clean build, as this
run, is not affected.

Hashes
------

Of the final layout, for the metal-only release on it (``eco/base.sha256``, commit
``0dc6627``):

.. code-block:: text

   2df5b7a119b5d61533e2bd4c45a8ae816889e67c814c352d4facfcad1ed7c9e3  8_final.def
   045435720c37b3e017d7611c2432d4a86edf9f944fd1e15b2778a40cccf752d0  spares.tsv

Hand-off
--------

``make handoff NUM_THREADS=8`` ended with rc 0 at 20:20:07. The func models at SS, TT and FF and
the shift models at SS and FF, each with its hold model, matched the routed block on 996 values
each with a worst difference of 0.000 ps; the probe's moved value failed by 2.000 ps as it
should; the pins matched ``doc/pin_order.csv``; the clock schedule passed at SS and FF. The
hand-off's ``SHA256SUMS``::

   244d55dcfb48bc6eceb0a19aeec6f718c5466921931f6735b1fba321c6a68a2c  ./pin_order.csv
   cc1469aeac501830e7a468bcc1cf4003db0b792b9b1e5d9b503ef6422377c204  ./reports/abstract_func_FF.txt
   b3bbf6d2db695a604bddea646f74b4b9b3743bf2d3ad190dcd41919aba67f9ba  ./reports/abstract_func_SS.txt
   0459f657462dddb4a61d981b66e00e533f499dd0fbd6edf67ea09325f1ee4523  ./reports/abstract_func_TT.txt
   7896b0cd4be5b77233a8de5280bb4f659820354f94bb88439272b701228e9b83  ./reports/abstract_shift_FF.txt
   405a52750b9877c505f514f4f7411d4215a7d389bd8fa8023bfe88c36f308a06  ./reports/abstract_shift_SS.txt
   63e3d4af464822cd205be33393aed29be5fcabe9e13649dc0cdb1dbbcf5e6bf1  ./reports/clock_schedule_FF.txt
   e8f9be539c67faed641684a56d6564b10561841b72191bdf5c0b687e773ed44f  ./reports/clock_schedule_SS.txt
   6670260fbad7492eca21a1a045691d47d516da88651361042f58b72b06049536  ./reports/clock_schedule_global_route_FF.txt
   015246f1f8e5c076157f9f7c2912c8b046bf55516c89c8c4b701f802b306aa21  ./reports/clock_schedule_global_route_SS.txt
   e1b8d690e6507e38531bd80f5692a6535d54db225c93ecc70f3896e7af4bd34c  ./rmm.gds
   fb4d8748515bac3e3ac3c03a46c109974075ed561bec0b116eb09423562fe998  ./rmm.lef
   841a8b4e96a931311a861fc9c1327642022bb5b7cdb047d8dd5fc0753816209e  ./rmm.spef
   9520a25de3cde9b8b1e2a3993873e189a601295c2736fb636a0493f31e67baf3  ./rmm.v
   5f116fd8c372d98bf3a24d6f8a95c94b3d6974e2fe12c6caadd0907dcd635c46  ./rmm_FF.lib
   483a97efeddc564a347ca0a92ad9c2336040419d1c8e6d7a4629d8485b688835  ./rmm_FF_min.lib
   5b558cec8938940a5ab35b20a6436ea0c015a08f011d147b5864dd15a19cea8f  ./rmm_SS.lib
   0939b078b2ca5a0a2229d1bd7095756f21f124d9e732aa5ed062e6829b6cdb28  ./rmm_SS_min.lib
   11e654837b2ed49a3dfc044494f95ce5522d5e18acc2303eae52642c9c428f03  ./rmm_TT.lib
   3adbd0ae6953b8f38c73c69f347f451b28f13a6129cd6e19555227216cdde083  ./rmm_TT_min.lib
   d4caa4aff22fb8af23954cf73de6a3a355ed4b1d201cc583abc407eced4b502b  ./rmm_func.sdc
   27e0fe64c840f0de4bdf871db8197c72c0afe8a23067e8a9fec335603f3b2539  ./rmm_shift.sdc
   5ce8e92863ea5872490c7e527c7077ff354371db34db14c88ba2dd22c42bcbbd  ./rmm_shift_FF.lib
   5dbdacb5fce11c309ada6cd7d1987c3cd8c3d416ba0400dba6c32d7e17a4894d  ./rmm_shift_FF_min.lib
   83db72bb0983e9ff4193d6bb65a0df02c7ae50a044afd23a1815a841384b5fba  ./rmm_shift_SS.lib
   65177c8327bc4152b3aedc405a983615518731cc22d7cae2a0e0c65b53cf96ea  ./rmm_shift_SS_min.lib

Not run or not checked
----------------------

- The timing figures rest on the SRAMs' typical-only views, and the command measures no
  crosstalk.
- DRC ran on the 107 of 532 windows that the sign-off command draws.
- Setup at SS is +1.3 ps, on a carrier's clock-gate enable; it meets the limit with the least
  margin of any release run.
- Detailed routing ran beside other jobs and was paused once, so its time is not a clean
  measure of the router alone.
