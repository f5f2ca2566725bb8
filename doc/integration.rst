Vryburg-RMM integration notes
=============================

``rmm`` is one hard block, closed flat on ASAP7. The exciter chip carries two of them. These
notes give the chip team what it needs to place, connect and time the block. The behaviour at
the ports is in the interface specification, and the design and its margins are in the
specification.

Every figure here comes from run ``full_w16``, a clean checkout built to GDS whose sign-off
ended SIGNOFF OPEN. The block is not signed off. Setup misses by 10.9 ps at SS on three
endpoints, hold by 13.2 ps at FF on scan inputs, 61 to 83 pins are over the slew limit, and the
clock schedule misses at FF (below). The next run, on the new outline, replaces every figure
and the pin order.

Outline and keep-out
--------------------

The outline is a 3:2 rectangle, long side east-west. From the next run on it is an exact 3:2
die of 272.97 x 181.98 um, set as ``die_width`` and ``die_height`` in ``flow/settings.tcl``.
Run ``full_w16`` was built on the earlier outline below, and its LEF carries that one.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Run ``full_w16`` (um)
     - Note
   * - Die
     - 272.376 x 183.060
     - Origin at the lower-left corner
   * - Core
     - 2.16 to 270.216 in x, 2.16 to 180.900 in y
     - 2.16 um margin for the pins
   * - Keep-out
     - 168.372 to 193.374 in x, 79.110 to 103.950 in y
     - Centred on the long axis, a third of the way in from the east edge
   * - Context SRAM below it
     - 160.164 to 193.414 in x, 2.16 to 48.96 in y
     - The nine SRAMs stand in one row along the south edge

The keep-out is reserved for the slice's process monitor and thermal sensor, which the top
places over the expected hot spot. The block puts no cells there and has routing blockages on
M1 to M4 one site inside it. Its own routing above M4 crosses it.

Pins and their order
--------------------

Signal pins sit on three edges. The south edge has none.

.. list-table::
   :header-rows: 1
   :widths: 12 40 10 38

   * - Edge
     - Interface
     - Layer
     - Span in run ``full_w16``
   * - West
     - ``s_axis_*``, coded input from the encoder, 99 pins
     - M4
     - y 89.4 to 178.9 um, the logic band above the SRAM row
   * - East
     - ``m_axis_*``, I/Q output to the modulator, 51 pins
     - M4
     - y 89.4 to 94.2 um
   * - North
     - ``ahb_*`` in the middle third, clocks, resets and test ports beside it, 117 pins
     - M5
     - x 132.0 to 270.3 um

``doc/pin_order.csv`` lists every signal pin with its edge, layer, position along the edge and
order from the edge's start. West and east pins are counted from the south end of their edge,
north and south pins from the west end. ``make pin_order`` writes that file and the tables
below from the final database (``scripts/pin_order.tcl``). Neither is edited by hand.
``make pin_order_check``, part of ``make handoff``, writes both again and fails where the
layout's pins differ from the committed files. The pins moved by the next outline will fail it
until both files are written from the new run and committed.

The pin placer ordered the pins to shorten the wires, so bus bits are interleaved. A bus is shown
as one line only where its bits stand in a run of consecutive orders. The tables come from run
``full_w16``.

.. include:: pin_order.inc

Supplies and IR drop
--------------------

The supply pins are the block's M8 and M9 straps, 1.6 um wide at 21.6 um pitch for each net,
with VDD and VSS 10.8 um apart.

.. list-table::
   :header-rows: 1

   * - Net
     - M8 straps (east-west)
     - M9 straps (north-south)
   * - VDD
     - 8
     - 12
   * - VSS
     - 9
     - 13

The block is analysed for a static IR drop of 3% per rail, measured from its own M8 and M9 pins.
The drop of the top's grid down to those pins adds to it, so the chip's limit must be shared out
between the top and the block. The nine SRAMs draw about 38 mW in that analysis.

.. note::

   IR drop and power of the block: to be filled from the next run's sign-off (checks power
   and ir). Run ``full_w16`` gave neither, because both checks stopped on a macro power of
   0 mW in the limits, which has since been removed.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Port
     - Frequency
     - Shift
     - Notes
   * - ``clk_core``
     - 1.125 GHz
     - 100 MHz
     - Core PLL. Insertion delay at most 350 ps.
   * - ``clk_mod``
     - 983.04 MHz
     - 100 MHz
     - Modulator PLL, asynchronous to the others. Insertion delay at most 350 ps.
   * - ``hclk``
     - 250 MHz
     - 100 MHz
     - Fabric clock, asynchronous to the others

The block has no clock divider or multiplexer. Its port budgets are set against the mean
arrival of each clock at the port registers.

Insertion delay as the timing abstract carries it, from the clock pin with no slew and no
derate, is below. Tree is the earliest and latest rising arrival at any register or SRAM of the
clock (the abstract's clock-tree arcs). Port registers is the range at the registers behind the
``s_axis``, ``m_axis`` and ``ahb`` ports. Both come from ``make abstract_check`` on run
``full_w16`` (reports ``abstract_func_CORNER.txt``).

.. list-table::
   :header-rows: 1
   :widths: 14 10 19 19 24 14

   * - Clock
     - Corner
     - Tree, earliest (ps)
     - Tree, latest (ps)
     - Port registers (ps)
     - Limit (ps)
   * - ``clk_core``
     - SS
     - 193.9
     - 315.3
     - 260.6 to 284.4
     - 350
   * - ``clk_core``
     - TT
     - 155.3
     - 268.3
     - 214.1 to 234.8
     - 350
   * - ``clk_core``
     - FF
     - 133.4
     - 246.8
     - 190.9 to 211.5
     - 350
   * - ``clk_mod``
     - SS
     - 89.4
     - 136.0
     - 89.4 to 136.0
     - 350
   * - ``clk_mod``
     - TT
     - 76.2
     - 115.2
     - 76.2 to 115.2
     - 350
   * - ``clk_mod``
     - FF
     - 69.8
     - 105.0
     - 69.9 to 105.0
     - 350
   * - ``hclk``
     - SS
     - 57.2
     - 66.4
     - 57.2 to 66.4
     - none
   * - ``hclk``
     - TT
     - 45.4
     - 53.2
     - 45.4 to 53.2
     - none
   * - ``hclk``
     - FF
     - 39.4
     - 46.6
     - 39.4 to 46.6
     - none

The earliest ``clk_core`` arrivals are the SRAM clock pins, which the schedule clocks 50 ps
early. The latest ``clk_mod`` register is the modulator reset synchronizer, whose output gates
``m_axis_tvalid``. The clock schedule check (below) reads the sign-off SDC, with its 5% derate
and a ``BUFx2`` driving the clock pin, and takes each pin midway between its early and late
arrival. It puts the latest ``clk_core`` register at 335.1 ps at SS.

Resets:

* ``rst_core_n`` and ``rst_mod_n`` may be asserted and released at any time, with no relation
  to a clock.
* ``hresetn`` may be asserted at any time and must be released on an ``hclk`` edge. It is timed
  as an ``hclk`` input with the bus's 2.0 ns budget.
* Each reset must be held for at least 16 ns. No order between the three is needed.
* The first reset after power-up must include ``rst_mod_n``, since only that reset clears the
  FIFO write pointer.
* After ``rst_core_n`` the host must configure every carrier again before the encoder sends its
  blocks, and the encoder must restart at a block's first beat.

Skew schedule
-------------

The SRAM clocks are scheduled early against the mean register arrival. The plan is set in
``flow/settings.tcl`` and derived in the specification (section Planned offsets).
``make clock_schedule`` measures the final layout with its SPEF under the sign-off SDC, one
corner a session, and writes ``reports/clock_schedule_SS.txt`` and
``reports/clock_schedule_FF.txt``. Each SRAM must be within 15 ps of its corner's plan, and
skew outside the schedule must stay within 80 ps. A group's achieved offset is the mean of its
SRAMs.

The figures below are from run ``full_w16``. The run misses at FF, where the second grid pair
is 17 ps early and skew outside the schedule is 80.5 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 14 12 10 12

   * - SRAM or group
     - Plan SS
     - Achieved SS
     - Difference SS
     - Plan FF
     - Achieved FF
     - Difference FF
   * - ``u_cbuf_bank0``
     - -50
     - -59.0
     - -9.0
     - -33
     - -47.4
     - -14.4
   * - ``u_cbuf_bank1``
     - -50
     - -54.1
     - -4.1
     - -33
     - -42.2
     - -9.2
   * - ``u_cbuf_bank2``
     - -50
     - -58.9
     - -8.9
     - -33
     - -47.3
     - -14.3
   * - ``u_cbuf_bank3``
     - -50
     - -54.3
     - -4.3
     - -33
     - -42.4
     - -9.4
   * - ``u_context_ram``
     - -50
     - -45.2
     - 4.8
     - -33
     - -32.2
     - 0.8
   * - ``u_grid_bank0``
     - -50
     - -51.4
     - -1.4
     - -33
     - -39.7
     - -6.7
   * - ``u_grid_bank1``
     - -50
     - -51.0
     - -1.0
     - -33
     - -39.4
     - -6.4
   * - ``u_grid_bank2``
     - -50
     - -55.9
     - -5.9
     - -33
     - -50.1
     - -17.1 (miss)
   * - ``u_grid_bank3``
     - -50
     - -56.1
     - -6.1
     - -33
     - -50.3
     - -17.3 (miss)
   * - Group context
     - -50
     - -45.2
     - 4.8
     - -33
     - -32.2
     - 0.8
   * - Group grid
     - -50
     - -53.6
     - -3.6
     - -33
     - -44.9
     - -11.9
   * - Group buffer
     - -50
     - -56.6
     - -6.6
     - -33
     - -44.8
     - -11.8

All figures are in ps, negative meaning early. Each clock's insertion delay (latest register or
SRAM) and skew outside the schedule under the same SDC:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion SS
     - Skew SS
     - Insertion FF
     - Skew FF
     - Limits
   * - ``clk_core``
     - 335.1
     - 79.8
     - 251.2
     - 80.5 (miss)
     - 350 and 80
   * - ``clk_mod``
     - 179.0
     - 41.0
     - 118.8
     - 31.1
     - 350 and 80
   * - ``hclk``
     - 85.7
     - 5.3
     - 54.8
     - 4.9
     - 80 (skew)

Scan
----

There are 8 chains of mux-D scan flops, stitched by location. A chain stays in one clock
domain and shifts from ``scan_in[n]`` to ``scan_out[n]``. The flops have QN only, so each
chain inverts at every stage. Shift runs at 100 MHz on every clock with ``test_mode`` and
``scan_en`` high. ``test_mode`` holds the block's internal resets inactive and the clock gates
open, so the reset pins need no tester control during shift. The four flops of the two reset
synchronizers are not on a chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0 to 5
     - ``clk_core``
     - 3,743 (chain 0) and 3,744 (chains 1 to 5)
   * - 6
     - ``clk_mod``
     - 63
   * - 7
     - ``hclk``
     - 257

The longest chain takes 3,744 shift cycles, 37.4 us. These are the lengths of run
``full_w16``, where the project's scan shift check passed a pattern through all 22,783 flops.

Constraints
-----------

The block's constraints are ``rmm_func.sdc`` and ``rmm_shift.sdc`` (``constraints/`` in the
repository), in ps and fF. Port budgets count from the mean arrival of each clock at the
registers, through the sign-off command's ``at_mean_arrival``, which must be sourced beside
them.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``func``
     - ``shift``
   * - Clock periods
     - 888.889, 1017.25 and 4000 ps
     - 10 ns on every clock
   * - Setup uncertainty
     - 25 ps on ``clk_core`` and ``clk_mod``, 100 ps on ``hclk``
     - 100 ps
   * - Hold uncertainty
     - 8 ps
     - 8 ps
   * - Case analysis
     - ``test_mode`` = 0, ``scan_en`` = 0
     - ``test_mode`` = 1, ``scan_en`` = 1
   * - West
     - Inputs 355 ps, ``s_axis_tready`` 400 ps output delay
     - 2.0 ns in and out
   * - East
     - Outputs 510 ps, ``m_axis_tready`` 460 ps input delay
     - 2.0 ns in and out
   * - North
     - AHB inputs and ``hresetn`` 2.0 ns, outputs 2.2 ns
     - 2.0 ns in and out
   * - Scan ports
     - 100 ps against the chain's clock
     - 2.0 ns against the chain's clock
   * - Derates
     - 5% early and late on cells and nets, 10% on the SRAMs
     - As ``func``

Every timing exception, and why it holds:

.. list-table::
   :header-rows: 1
   :widths: 38 12 50

   * - Exception
     - Mode
     - Reason
   * - ``set_max_delay -ignore_clock_latency`` 888 ps in both directions between ``clk_core``
       and ``clk_mod`` and between ``clk_core`` and ``hclk``, with ``set_false_path -hold``
     - both
     - The clocks are asynchronous. Every crossing is a two-flop synchronizer, a Gray pointer
       or data held under a synchronized handshake, and one period of the faster clock keeps a
       pointer or a held word within one capture edge.
   * - ``set_max_delay -ignore_clock_latency`` 2,888 ps from ``hresetn`` to ``clk_core``
     - both
     - ``hresetn`` enters the core only through its synchronizer. It arrives with the 2.0 ns
       bus budget, and the bound adds one core period.
   * - ``set_max_delay -ignore_clock_latency`` 500 ps from ``rst_core_n`` and ``rst_mod_n``,
       with ``set_false_path -hold``
     - both
     - Both are asserted asynchronously into reset synchronizers (and ``rst_core_n`` into a
       synchronizer on ``hclk``), so only the wire from the pin is bounded. Their input delay
       of 0 only gives the paths a start.
   * - ``set_case_analysis`` on ``test_mode`` and ``scan_en``
     - both
     - 0 in ``func``, 1 in ``shift``
   * - 10% cell derate on ``fakeram_256x64``, ``fakeram_256x128`` and ``fakeram7_64x256``
     - both
     - The SRAMs have only a typical view.

Timing abstract
---------------

The top times the block by its Liberty models, one file for each corner and mode, cell
``rmm``:

.. list-table::
   :header-rows: 1

   * - File
     - Mode
     - Corner
     - Use at the top
   * - ``rmm_SS.lib``
     - ``func``
     - SS, 0.63 V, 100 C
     - Setup, and hold at SS
   * - ``rmm_TT.lib``
     - ``func``
     - TT
     - Typical timing and power runs
   * - ``rmm_FF.lib``
     - ``func``
     - FF
     - Hold
   * - ``rmm_shift_SS.lib``, ``rmm_shift_FF.lib``
     - ``shift``
     - SS, FF
     - Scan shift at 100 MHz

Each model is written by ``write_timing_model`` in an OpenROAD session of its own, with only
its corner's Liberty loaded, from the final database with its SPEF. With several corners
loaded, the fast model would take the slow clock-to-output and hide hold misses at the top.

The models are written from a copy of the mode's SDC (``views/rmm_func.sdc`` and
``views/rmm_shift.sdc`` in the build) that differs in two lines:

* The ``BUFx2`` driving cell is set on the data inputs only. On a clock port it is counted into
  every arc. The views that run ``full_w16`` first wrote had it, and their latest ``clk_core``
  tree arc read 346.2 ps at SS against 315.3 ps now. ``flow/views.tcl`` stops if any clock
  port has a slew.
* No ``set_load`` is applied. ``write_timing_model`` keeps an output's load inside the base
  delay of a table that adds the top's load again, which put 11.7 ps too much on
  ``m_axis_tvalid`` at SS.

What the models carry, and what the top must add:

* Derates, port delays and port loads are set aside while the model is built. The top applies
  its own derates and budgets to the block's arcs.
* Setup and hold arcs at each input are the worst over all its registers, from the pin with
  the ``BUFx2`` driver still in front (7 ps on ``s_axis_tvalid`` at SS). The top's own driver
  is then counted twice, which makes setup pessimistic and hold optimistic by that delay.
* A clock-to-output table is indexed by the total load on the port's net, including the
  block's own wire from its output buffer (0.4 fF on ``m_axis_tvalid``).
* The clock-to-output is the late one only, and the top also uses it for hold. The early
  clock-to-output is much smaller on ports behind muxes or reset gates (table below), so hold
  on the block's outputs must be checked flat (``rmm.v`` with ``rmm.spef``) or against the early
  figures in ``reports/abstract_func_CORNER.txt``.
* The clock pins carry the insertion delay above as clock-tree arcs.
* The ``func`` and ``shift`` models have the same arcs and values. Case analysis on
  ``test_mode`` and ``scan_en`` removes no arc, and the models hold no clock period.

Largest difference between the late and the early clock-to-output on each output interface, run
``full_w16``:

.. list-table::
   :header-rows: 1

   * - Outputs
     - Late SS (ps)
     - Early SS (ps)
     - Late FF (ps)
     - Early FF (ps)
   * - ``ahb_rdata``
     - 582.7
     - 209.0
     - 327.2
     - 119.6
   * - ``ahb_resp``
     - 432.9
     - 174.4
     - 236.1
     - 101.5
   * - ``ahb_readyout``
     - 411.4
     - 177.5
     - 225.4
     - 103.7
   * - ``m_axis_tvalid``
     - 452.9
     - 213.8
     - 286.4
     - 135.4
   * - ``s_axis_tready``
     - 574.1
     - 408.6
     - 389.2
     - 269.7
   * - ``scan_out``
     - 479.0
     - 454.0
     - 356.9
     - 341.4
   * - ``m_axis_tdata``
     - 211.9
     - 197.8
     - 139.4
     - 130.6
   * - ``m_axis_tlast``
     - 209.9
     - 199.8
     - 133.7
     - 127.2

``make abstract_check`` (``scripts/abstract_compare.tcl``) compares each model with the routed
block in a session of its own at the model's corner and mode, with the same SDC and the
derates set aside. It compares every input's setup and hold arcs, every output's
clock-to-output at the block's own load and the clock-tree arcs, within 1 ps, and fails on a
port or arc that either side lacks. On run ``full_w16`` all five models passed, with 814 values
each and a largest difference under 1 fs. Fourteen inputs and six outputs have no timing on
either side: the unread inputs (``ahb_addr[1:0]``, ``ahb_burst``, ``ahb_prot``,
``ahb_trans[0]``, ``s_axis_tuser[47:46]``), ``test_mode`` and ``scan_en``, which case analysis
holds in both modes, and the constant outputs ``m_axis_tdata[47:42]``.

For the chip's own sign-off, the block can also be timed flat: read ``rmm.v``, link the top and
read ``rmm.spef`` with ``-path`` set to the instance.

Routing over the block
----------------------

The block's signals use M1 to M7 and its supply straps M8 and M9. The abstract LEF is written
with ``write_abstract_lef -bloat_occupied_layers``, which obstructs every layer over the whole
outline, and ``flow/views.tcl`` then opens the implant layers and M1 to M4 over the keep-out,
one site inside its edge, where the layout has no cell and no wire. The top can place the
process monitor and thermal sensor there and wire them on M1 to M4 inside the keep-out. M5 to
M9 stay obstructed over the whole outline, the keep-out included, since the block's own
signals cross the keep-out on M5 to M7 and its straps run on M5 to M9. The 9.2 um gaps
between the M8 and M9 straps are free in the layout, but the LEF does not offer them.

How the sensor's wires leave the keep-out is open. They need a channel through M5 and above
that the block would reserve over the keep-out, or the sensor would be instantiated inside the
block.

Hand-off
--------

``make handoff`` builds every view from the final database of one run and collects them in
``BUILD/handoff``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``rmm.gds``
     - Layout, streamed from the final DEF with the platform's layer map
   * - ``rmm.lef``
     - Abstract, written from the final database
   * - ``rmm.v``
     - Gate-level netlist with the scan chains
   * - ``rmm.spef``
     - Parasitics of the final database. ASAP7 has one RC set, so the flow extracts once, and
       the slow and fast corners read the same SPEF.
   * - ``rmm_func.sdc``, ``rmm_shift.sdc``
     - The block's constraints by mode
   * - ``rmm_SS.lib``, ``rmm_TT.lib``, ``rmm_FF.lib``, ``rmm_shift_SS.lib``, ``rmm_shift_FF.lib``
     - Timing abstract
   * - ``pin_order.csv``
     - Pin order, checked against the layout
   * - ``reports/``
     - The abstract comparison for each model and the clock schedule at SS and FF
   * - ``SHA256SUMS``
     - Checksums of the files above

The checks run in order (abstract comparison, pin order, clock schedule), and the hand-off
stops at the first that fails. Its reports stay in ``BUILD/reports``. To package a run that
was built elsewhere without make rebuilding its flow, mark its final files old, for example
``make handoff BUILD=... -o BUILD/8_final.odb -o BUILD/8_final.gds``.

On a copy of run ``full_w16``'s final database, ``make handoff NUM_THREADS=3`` took 18 min 19 s.
The LEF, the five models, the five comparisons and the pin order check passed. The clock
schedule failed at FF as above, so the hand-off stopped there and wrote no ``SHA256SUMS``.

What the hand-off leaves unchecked
----------------------------------

* The block is not signed off (setup, hold at FF and TT, slew and the clock schedule at FF
  miss in run ``full_w16``).
* The SRAMs have typical views only, read at every corner with a 10% derate in the block's
  SDC. Every SRAM path is an estimate. No SRAM path reaches a port, so the models carry them
  only through the SRAM clock pins' insertion delay.
* IR drop and power were not computed in run ``full_w16``.
* DRC ran on 107 of the die's 532 windows, and LVS took the SRAMs as black boxes.
* The early clock-to-output is not in the models (above).
* No top-level grid, routing or placement against this LEF was built, and the keep-out
  opening is open.
* The pin positions, LEF, models and figures are those of the old outline.
