Vryburg-RMM integration notes
=============================

``rmm`` is one hard block, closed flat on ASAP7. The exciter chip carries two of them. These
notes give the chip team what it needs to place, connect and time the block. The behaviour at
the ports is in the interface specification, and the design and its margins are in the
specification.

These notes describe release 1.1 and, in sections Release 1.2 to Release 1.5, what those releases change.
Release 1.1 is commit ``f3b1cb1``. Every measured figure here comes from its release run
``r5``, unless section Release 1.2 says otherwise, in which a clean clone of that commit ran ``make signoff`` and then ``make handoff`` in
one build folder, and from the hand-off views written from that run's final database.

The block is signed off. The sign-off command ended run ``r5`` with SIGNOFF PASS in both modes
at SS, TT and FF. In all, 28 checks passed, and lock, frozen, antenna, rebuilt, levels and
record were not applicable. The worst slack is +15.3 ps for setup at SS and +4.8 ps for hold at
FF. The project's own checks and every check of the hand-off passed too. What the run leaves
unchecked is listed at the end of these notes.

Outline and keep-out
--------------------

The outline is an exact 3:2 rectangle, long side east-west, set as ``die_width`` and
``die_height`` in ``flow/settings.tcl``. The origin is at the lower-left corner. The positions
below are those that the floorplan stage of run ``r5`` reported and that its final DEF holds.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Position (um)
     - Note
   * - Die
     - 272.970 x 181.980
     -
   * - Core
     - 2.160 to 270.810 in x, 2.160 to 179.820 in y
     - 2.16 um margin for the pins
   * - Keep-out
     - 168.750 to 193.752 in x, 78.570 to 103.410 in y
     - On the long axis, a third of the way in from the east edge
   * - Context SRAM below it
     - 160.542 to 193.792 in x, 2.160 to 48.960 in y
     - 29.6 um below the keep-out

The keep-out is reserved for the slice's process monitor and thermal sensor, which the top
places over the expected hot spot. The block puts no cells there and has routing blockages on
M1 to M4 one site inside it. Its own routing above M4 crosses it.

The nine SRAMs stand in one row along the south edge, long side north-south, each with its
pins facing a channel:

.. list-table::
   :header-rows: 1
   :widths: 28 22 18 32

   * - Instance
     - Macro
     - Orientation
     - Position (um)
   * - ``u_cbuf_bank0.u_macro``
     - ``fakeram_256x64``
     - MY
     - 4.158 to 20.878 in x, 2.160 to 44.160 in y
   * - ``u_cbuf_bank1.u_macro``
     - ``fakeram_256x64``
     - MY
     - 4.158 to 20.878 in x, 45.360 to 87.360 in y
   * - ``u_cbuf_bank2.u_macro``
     - ``fakeram_256x64``
     - R0
     - 32.886 to 49.606 in x, 2.160 to 44.160 in y
   * - ``u_cbuf_bank3.u_macro``
     - ``fakeram_256x64``
     - R0
     - 32.886 to 49.606 in x, 45.360 to 87.360 in y
   * - ``u_grid_bank0.u_macro``
     - ``fakeram_256x128``
     - MY
     - 103.086 to 119.806 in x, 2.160 to 86.160 in y
   * - ``u_grid_bank1.u_macro``
     - ``fakeram_256x128``
     - R0
     - 131.814 to 148.534 in x, 2.160 to 86.160 in y
   * - ``u_context_ram.u_macro``
     - ``fakeram7_64x256``
     - R0
     - 160.542 to 193.792 in x, 2.160 to 48.960 in y
   * - ``u_grid_bank2.u_macro``
     - ``fakeram_256x128``
     - MY
     - 195.750 to 212.470 in x, 2.160 to 86.160 in y
   * - ``u_grid_bank3.u_macro``
     - ``fakeram_256x128``
     - R0
     - 224.478 to 241.198 in x, 2.160 to 86.160 in y

Pins and their order
--------------------

Signal pins sit on three edges, 267 in all. The south edge has none.

.. list-table::
   :header-rows: 1
   :widths: 12 40 10 38

   * - Edge
     - Interface
     - Layer
     - Span (um)
   * - West
     - ``s_axis_*``, coded input from the encoder, 99 pins
     - M4
     - y 89.388 to 177.804, the logic band above the SRAM row
   * - East
     - ``m_axis_*``, I/Q output to the modulator, 51 pins
     - M4
     - y 89.388 to 94.188
   * - North
     - ``ahb_*``, 93 pins
     - M5
     - x 132.300 to 181.932
   * - North
     - Clocks, resets, ``test_mode`` and ``scan_*``, 24 pins
     - M5
     - x 136.044 to 136.524 (``clk_mod``, ``hclk``, resets, ``test_mode``), 223.692 to
       224.460 (``scan_out``, ``clk_core``), 270.156 to 270.924 (``scan_in``, ``scan_en``)

``doc/pin_order.csv`` lists every signal pin with its edge, layer, position along the edge and
order from the edge's start. West and east pins are counted from the south end of their edge,
north and south pins from the west end. ``make pin_order`` writes that file and the tables
below from the final database (``scripts/pin_order.tcl``). Neither is edited by hand.
``make pin_order_check``, part of ``make handoff``, writes both again and fails where the
layout's pins differ from the committed files. In run ``r5`` the hand-off found the layout's
pins equal to both committed files, so the file and the tables below describe release 1.1.

The pin placer ordered the pins to shorten the wires, so bus bits are interleaved. A bus is shown
as one line only where its bits stand in a run of consecutive orders.

.. include:: pin_order.inc

Supplies and IR drop
--------------------

The supply pins are the block's M8 and M9 straps, 1.6 um wide at 21.6 um pitch for each net,
with VDD and VSS 10.8 um apart. The M8 straps run the width of the core (x 2.16 to 270.81) and
the M9 straps its height. The table is read from the LEF of run ``r5``.

.. list-table::
   :header-rows: 1

   * - Net
     - M8 straps (east-west)
     - M9 straps (north-south)
     - First strap (um)
   * - VDD
     - 8
     - 12
     - y 17.16 to 18.76 on M8, x 17.16 to 18.76 on M9
   * - VSS
     - 8
     - 13
     - y 6.36 to 7.96 on M8, x 6.36 to 7.96 on M9

The block is analysed for a static IR drop of 3% per rail, measured from its own pins. The drop
of the top's grid down to those pins adds to it, so the chip's limit must be shared out between
the top and the block. In the sign-off of run ``r5`` the analysis took the block's power as
82.4 mW (``test=workload`` at TT), held the supplies ideal at the 12 VDD and 13 VSS pin shapes
on M9, and found a worst drop of 7.72 mV (1.10%) on VDD and 8.05 mV (1.15%) on VSS, both at the
clock buffer ``clkbuf_6_1__f_clk_core_regs`` near x 52, y 21 um. That ``test=workload`` had four
carriers at K = 1024. Since commit ``de1e761`` it runs two carriers in four phases
(specification, section Throughput). With that activity, release run ``r11`` (release 1.5) took
the block's power as 85.9 mW and found a worst drop of 10.8 mV (1.54%) on VDD at
``clkbuf_6_32__f_clk_core_regs`` near x 158, y 49 um and 8.45 mV (1.21%) on VSS at
``clkbuf_6_0__f_clk_core_regs`` near x 52, y 22 um. The SRAMs' power is only what their Liberty and the sign-off configuration state,
and the activity comes from a simulation without cell delays, so the power and the drop are
estimates.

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
``s_axis``, ``m_axis`` and ``ahb`` ports. Both come from the abstract comparison that
``make handoff`` ran on run ``r5`` (reports ``abstract_func_CORNER.txt``). The ``shift`` models
carry the same clock-tree arcs at SS and FF.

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
     - 210.0
     - 315.3
     - 258.1 to 286.2
     - 350
   * - ``clk_core``
     - TT
     - 166.7
     - 264.5
     - 210.9 to 234.1
     - 350
   * - ``clk_core``
     - FF
     - 143.8
     - 240.1
     - 187.2 to 208.2
     - 350
   * - ``clk_mod``
     - SS
     - 97.2
     - 146.2
     - 97.3 to 146.2
     - 350
   * - ``clk_mod``
     - TT
     - 83.3
     - 124.7
     - 83.4 to 124.7
     - 350
   * - ``clk_mod``
     - FF
     - 76.6
     - 114.1
     - 76.8 to 114.1
     - 350
   * - ``hclk``
     - SS
     - 57.9
     - 70.5
     - 58.4 to 70.5
     - none
   * - ``hclk``
     - TT
     - 45.7
     - 56.7
     - 46.3 to 56.7
     - none
   * - ``hclk``
     - FF
     - 39.4
     - 49.7
     - 40.1 to 49.7
     - none

The latest ``clk_core`` arc at SS is 315.3 ps, below the 350 ps limit. The limit itself is
judged by the clock schedule check (below), which reads the sign-off SDC, with its 5% derate
and a ``BUFx2`` driving the clock pin, and takes each pin midway between its early and late
arrival. That check reads 340.4 ps.

Resets:

* ``rst_core_n`` and ``rst_mod_n`` may be asserted and released at any time, with no relation
  to a clock.
* ``hresetn`` may be asserted at any time and must be released on an ``hclk`` edge. It is timed
  as an ``hclk`` input with the bus's 2.0 ns budget. After any assertion the core has executed
  a command exactly as written or not at all (interface notes, section Resets).
* Each reset must be held for at least 16 ns. No order between the three is needed.
* The first reset after power-up must include ``rst_mod_n``, since only that reset clears the
  FIFO write pointer.
* After ``rst_core_n`` the host must configure every carrier again, once STATUS[0] reads 0,
  before the encoder sends its blocks, and the encoder must restart at a block's first beat.

Skew schedule
-------------

The SRAM clocks are scheduled early against the mean register arrival, by 50 ps at SS and 33 ps
at FF for every group. The plan is set in ``flow/settings.tcl`` and derived in the
specification (section Planned offsets). ``make clock_schedule`` measures the final layout with
its SPEF under the sign-off SDC, one corner a session, and writes
``reports/clock_schedule_SS.txt`` and ``reports/clock_schedule_FF.txt``. Each SRAM must be
within 15 ps of its corner's plan, and skew outside the schedule must stay within 80 ps. A
group's achieved offset is the mean of its SRAMs.

The figures below are from run ``r5``'s final layout. ``make signoff`` measured them, and
``make handoff`` measured them again with the same result. Every SRAM is within 15 ps of plan at
both corners, and insertion delay and skew outside the schedule are within their limits. The
closest to a limit are ``u_cbuf_bank3`` and ``u_cbuf_bank1`` at SS, 14.6 and 14.5 ps later than
plan.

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
     - -47.4
     - 2.6
     - -33
     - -39.1
     - -6.1
   * - ``u_cbuf_bank1``
     - -50
     - -35.5
     - 14.5
     - -33
     - -38.7
     - -5.7
   * - ``u_cbuf_bank2``
     - -50
     - -47.2
     - 2.8
     - -33
     - -39.0
     - -6.0
   * - ``u_cbuf_bank3``
     - -50
     - -35.4
     - 14.6
     - -33
     - -38.6
     - -5.6
   * - ``u_context_ram``
     - -50
     - -48.7
     - 1.3
     - -33
     - -41.4
     - -8.4
   * - ``u_grid_bank0``
     - -50
     - -50.8
     - -0.8
     - -33
     - -44.6
     - -11.6
   * - ``u_grid_bank1``
     - -50
     - -50.7
     - -0.7
     - -33
     - -44.4
     - -11.4
   * - ``u_grid_bank2``
     - -50
     - -39.7
     - 10.3
     - -33
     - -41.7
     - -8.7
   * - ``u_grid_bank3``
     - -50
     - -39.2
     - 10.8
     - -33
     - -41.2
     - -8.2
   * - Group context
     - -50
     - -48.7
     - 1.3
     - -33
     - -41.4
     - -8.4
   * - Group grid
     - -50
     - -45.1
     - 4.9
     - -33
     - -43.0
     - -10.0
   * - Group buffer
     - -50
     - -41.4
     - 8.6
     - -33
     - -38.9
     - -5.9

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
     - 340.4
     - 65.0
     - 247.0
     - 61.3
     - 350 and 80
   * - ``clk_mod``
     - 201.1
     - 43.2
     - 131.5
     - 33.0
     - 350 and 80
   * - ``hclk``
     - 91.0
     - 8.4
     - 58.3
     - 7.8
     - 80 (skew)

The mean register arrival of ``clk_core`` is 297.9 ps at SS and 204.1 ps at FF, against which
the offsets are taken.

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
     - 3,751 (chain 0) and 3,752 (chains 1 to 5)
   * - 6
     - ``clk_mod``
     - 63
   * - 7
     - ``hclk``
     - 257

The chains hold 22,831 flops, and the longest takes 3,752 shift cycles, 37.5 us. The lengths
are those that the stitch stage of run ``r5`` reported. Chains 0, 6 and 7 have an odd length,
so a pattern leaves them inverted, and chains 1 to 5 pass it true.

The project's scan shift check passed on run ``r5``'s final layout. It shifted a 64-bit pattern
through all 8 chains of the netlist written from the layout, in 3,824 shift cycles, and saw
each scan output after exactly its chain's length.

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

The top times the block by its Liberty models, cell ``rmm``, two files for each corner and mode:
the model, for setup and for everything else, and its hold model ``*_min.lib``, which the top
reads with ``read_liberty -min`` at the same corner.

.. list-table::
   :header-rows: 1

   * - Files
     - Mode
     - Corner
     - Use at the top
   * - ``rmm_SS.lib``, ``rmm_SS_min.lib``
     - ``func``
     - SS, 0.63 V, 100 C
     - Setup, and hold at SS
   * - ``rmm_TT.lib``, ``rmm_TT_min.lib``
     - ``func``
     - TT
     - Typical timing and power runs
   * - ``rmm_FF.lib``, ``rmm_FF_min.lib``
     - ``func``
     - FF
     - Hold
   * - ``rmm_shift_SS.lib``, ``rmm_shift_FF.lib`` and their ``_min`` files
     - ``shift``
     - SS, FF
     - Scan shift at 100 MHz

In OpenSTA, for example at FF::

    read_liberty -corner ff rmm_FF.lib
    read_liberty -corner ff -min rmm_FF_min.lib

Each model is written by ``write_timing_model`` in an OpenROAD session of its own, with only
its corner's Liberty loaded, from the final database with its SPEF. With several corners
loaded, the fast model would take the slow clock-to-output and hide hold misses at the top.

The models are written from a copy of the mode's SDC (``views/rmm_func.sdc`` and
``views/rmm_shift.sdc`` in the build) that differs in two lines:

* The ``BUFx2`` driving cell is set on the data inputs only. On a clock port it would be
  counted into every arc, so ``flow/views.tcl`` stops if any clock port has a slew.
* No ``set_load`` is applied. ``write_timing_model`` keeps an output's load inside the base
  delay of a table that adds the top's load again, which would count the load twice.

What the models carry, and what the top must add:

* Derates, port delays and port loads are set aside while the model is built. The top applies
  its own derates and budgets to the block's arcs.
* Setup and hold arcs at each input are the worst over all its registers, from the pin with
  the ``BUFx2`` driver still in front. The top's own driver is then counted twice, which makes
  setup pessimistic and hold optimistic by that delay.
* A clock-to-output table is indexed by the total load on the port's net, including the
  block's own wire from its output buffer.
* ``write_timing_model`` keeps only the latest clock-to-output, which a top would also use for
  hold. The hold model is the same model with each clock-to-output table moved down, edge by
  edge, by the gap between the latest and the earliest arrival at its port, taken as the model
  takes them, without derates. Its setup, hold and clock-tree arcs are the model's. The tables'
  slopes against load and the output transitions are the late path's; only the delay at each
  load moves.
* The clock pins carry the insertion delay above as clock-tree arcs.
* The models hold no clock period.

Largest difference between the late and the early clock-to-output on each output interface, in
the ``func`` models and hold models of release run ``r5``'s final layout, at the block's own load
(``reports/abstract_func_CORNER.txt``):

.. list-table::
   :header-rows: 1

   * - Outputs
     - Late SS (ps)
     - Early SS (ps)
     - Late FF (ps)
     - Early FF (ps)
   * - ``ahb_rdata``
     - 635.0
     - 187.5
     - 341.0
     - 109.9
   * - ``ahb_resp``
     - 422.0
     - 160.4
     - 233.2
     - 94.1
   * - ``ahb_readyout``
     - 413.1
     - 182.2
     - 228.6
     - 104.8
   * - ``m_axis_tvalid``
     - 455.0
     - 219.7
     - 289.7
     - 141.9
   * - ``s_axis_tready``
     - 597.0
     - 396.5
     - 386.1
     - 259.6
   * - ``scan_out``
     - 635.7
     - 611.8
     - 403.6
     - 388.0
   * - ``m_axis_tdata``
     - 218.1
     - 205.0
     - 143.2
     - 135.1
   * - ``m_axis_tlast``
     - 219.3
     - 208.3
     - 140.0
     - 133.3

In ``shift`` the clock gates' test enable is held at 1. OpenSTA then takes out the kit's ICG
arc that carries the rising clock edge, because a conditional arc whose condition
ENA+(!ENA*SE) is now constant true carries only the falling edge, and the registers behind the
136 gates lose their clock (``make shift_gate_demo`` shows it on three cells). The sign-off
command times those registers. The ``shift`` views and their comparison therefore move the
port constants from ``test_mode`` and ``scan_en`` to every pin where they end, except the
gates' own ENA and SE pins, which stay free, and take out the gates' enable checks
(``flow/shift_gates.tcl``). The gates then pass the clock, as they do in shift, and the
``shift`` models time ``scan_in[2:0]`` and ``scan_out[1:0]``, whose chains begin and end on
gated registers.

``make abstract_check`` (``scripts/abstract_compare.tcl``) compares each model and its hold
model with the routed block in a session of its own at the model's corner and mode, with the
same SDC and the derates set aside. It compares every input's setup and hold arcs, every
output's late clock-to-output (model) and early clock-to-output (hold model) at the block's own
load and the clock-tree arcs, within 1 ps, checks that the hold model's other arcs equal the
model's, and fails on a port or arc that either side lacks. ``make abstract_probe`` moves one
clock-to-output table of ``rmm_FF_min.lib`` by 2 ps and passes only if the comparison then
fails on that arc.

``make handoff`` ran both on release run ``r5``'s final layout. Each of the five models matched
the block, together with its hold model, on 988 values, with a worst difference of 0.000 ps.
The ``shift`` models compare as many values as the ``func`` ones, and the latest ``clk_core``
tree arc of the ``shift`` model at FF is the ``func`` one's, 240.1 ps. The probe's copy of
``rmm_FF_min.lib``, with ``ahb_readyout``'s rising clock-to-output moved by 2 ps, failed on that
arc (110.900 ps against the block's 108.900 ps), as it should.

Fourteen inputs and six outputs have no timing on either side: the unread inputs
(``ahb_addr[1:0]``, ``ahb_burst``, ``ahb_prot``, ``ahb_trans[0]``, ``s_axis_tuser[47:46]``),
``test_mode`` and ``scan_en``, which case analysis holds in both modes, and the constant
outputs ``m_axis_tdata[47:42]``.

For the chip's own sign-off, the block can also be timed flat: read ``rmm.v``, link the top and
read ``rmm.spef`` with ``-path`` set to the instance.

Routing over the block
----------------------

The block's signals use M1 to M7 and its supply straps M8 and M9. The abstract LEF is written
with ``write_abstract_lef -bloat_occupied_layers``, which obstructs every layer over the
outline, and ``flow/views.tcl`` then opens the implant layers and M1 to M4 over the keep-out,
one site inside its edge, where the layout has no cell and no wire. The top can place the
process monitor and thermal sensor there and wire them on M1 to M4 inside the keep-out. M5 to
M9 stay obstructed over the outline, the keep-out included. In run ``r5`` the block's own
signals cross the keep-out on M5 and M6, and its straps on M5 to M9. The 9.2 um gaps between
the M8 and M9 straps are free in the layout, but the LEF does not offer them.

In the LEF of run ``r5`` the opening spans x 168.804 to 193.698 um and y 78.624 to 103.356 um,
which matches the routing blockages on M1 to M4 in the final DEF. The block's own signal wires
reach down to y 0.204 um, into the margin below the core, and the obstructions of every layer
start at y 0.187 um. A strip 0.187 um high along the south edge is therefore left open in the
LEF.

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
   * - ``rmm_SS_min.lib``, ``rmm_TT_min.lib``, ``rmm_FF_min.lib``, ``rmm_shift_SS_min.lib``,
       ``rmm_shift_FF_min.lib``
     - Hold models, read with ``read_liberty -min``
   * - ``pin_order.csv``
     - Pin order, checked against the layout
   * - ``reports/``
     - The abstract comparison for each model and the clock schedule at SS and FF
   * - ``SHA256SUMS``
     - Checksums of the files above

The checks run in order (abstract comparison, its probe, pin order, clock schedule), and the
hand-off stops at the first that fails. Its reports stay in ``BUILD/reports``. To package a run that
was built elsewhere without make rebuilding its flow, mark its final files old, for example
``make handoff BUILD=... -o BUILD/8_final.odb -o BUILD/8_final.gds``.

Release 1.1's hand-off is that of run ``r5``. ``make handoff`` ran with ``NUM_THREADS=8`` in
the run's own build folder after ``make signoff`` had exited 0, so it found the views current
and rebuilt none. The five comparisons passed, the probe failed on its moved value as it should,
the layout's pins matched both pin order files, and the clock schedule passed at SS and FF. The
hand-off then wrote ``reports/`` and ``SHA256SUMS`` in ``BUILD/handoff``, and make exited 0.
Besides the routed clock schedule, ``reports/`` holds the same check's estimate on the global
routes. The checksums are listed in the run record ``r5``, section Hand-off.

Release 1.2
-----------

Release 1.2 is release 1.1 with one functional ECO (commit ``13ba153``, run record ``r7``). Tag bits [11:10] of the
east output (``m_axis_tdata[43:42]``) carry the modulation code of each data RE (0 QPSK, 1 16QAM,
2 64QAM, 3 256QAM) and are 0 on a reference RE. In release 1.1 the two ports were tied low. The
interface's East output table gives the tag as it now stands.

For the chip team the change is small:

* The outline, keep-out, pins, pin order, supplies and SDC are those of release 1.1. The sign-off
  command's [frozen] check found the ports, pins, pin order, outline, placement and clock tree
  unchanged, apart from the 42 new registers, which are new sinks on existing clock leaves.
* ``m_axis_tdata[43:42]`` are now driven by flops on ``clk_mod`` like the rest of the word, so
  the top sees them toggle and must time them with the other tag bits. Their clock-to-output
  arcs are in the new models.
* Every view is new: GDS, LEF, netlist, SPEF, the timing and hold models and the clock schedule
  reports, collected by ``make eco_handoff`` at commit ``13ba153`` in ``build/eco/handoff``. In run ``r7`` the five
  models and their hold models matched the ECO's layout on 996 values each (the 988 of release
  1.1 and the 8 arcs of ``m_axis_tdata[43:42]``), worst difference 0.000 ps, the probe failed
  as it should, and the pins matched the committed order. The abstract LEF is byte for byte
  release 1.1's, and the SDC files are the same.
* The scan chains are longer by the 42 new registers, each joined to the chain of its own
  clock domain (run ``r7``: 40 on ``clk_core`` chain 3, now 3,792 flops, and 2 on the ``clk_mod``
  chain, now 65; 22,873 flops in all, every chain shifting a 64-bit pattern).
* The margins move a little (run ``r7``): hold at FF +4.2 ps (release 1.1 +4.8 ps), setup at
  SS +15.3 ps as before, ``clk_mod`` insertion 201.3 ps at SS, and ``u_cbuf_bank1`` and
  ``u_cbuf_bank3`` 14.4 and 14.5 ps off plan at SS.

Release 1.3
-----------

Release 1.3 is a new base build. It carries release 1.2's tag in the RTL, a revision byte that a
metal-only release can set, and spare cells for such a release. Its layout is built anew, so
every view changes. Its hand-off comes from release run ``r9`` (``runs/r9.rst``, with its
``SHA256SUMS``); the figures of the sections above are release 1.1's. In ``r9``: setup +1.3 ps
at SS and hold +6.6 ps at FF, ``clk_core`` insertion 326.6 ps and skew 60.3 ps at SS, every SRAM
within 11.6 ps of its planned offset, and the five models and their hold models within 0.000 ps
of the block on 996 values each.

What changes for the chip team:

* ID reads 0x524D4D20 (base revision 2, metal revision 0). Releases 1.1 and 1.2 read
  0x524D4D01. A later metal-only release raises the low nibble.
* Tag bits [11:10] carry the modulation code as in release 1.2, now from the RTL.
* The base layers hold spare clusters (specification, section Spare cells): 21 cells each,
  about 0.9% of the standard-cell area. Their gates and ties are dont_touch, inputs tied low and
  outputs open. Their flops are plain flops on the running clock of their area, sinks of the
  block's own trees, with no reset and on no scan chain, so the chains hold the same registers
  as before.
* The M1 and M2 rails are joined by one cut every 0.54 um along each row, in place of the
  densest array. The supply pins, straps and their pitches are unchanged.
* Setup at SS has +1.3 ps of margin, against release 1.1's +15.3 ps.
* The outline, keep-out and SDC stay release 1.2's. The floorplan stage now puts every pin at
  its place in the committed order (``doc/pin_order.csv``) instead of running the pin placer,
  which had moved 48 east pins once tag bits [11:10] were driven. The pins are therefore
  release 1.1's, and the hand-off's pin order check compares them again.

Release 1.4
-----------

Release 1.4 is release 1.3 with a metal-only change (``eco/README.rst``). Its base layers are
release 1.3's, so the same wafers serve both, and only M2, M3, M4 and the vias V1 to V3 differ.
Its hand-off comes from release run ``r10`` (``runs/r10.rst``, with its ``SHA256SUMS``): the
abstract LEF is release 1.3's byte for byte, and the timing models, netlist, SPEF and GDS are
written again from the changed layout.

What changes for the chip team:

* STATUS[4] shows the core's framing flag as it stands, within three ``hclk`` cycles, with no
  command needed, so a fault handler can read it. It reads 0 while STATUS[0] reads 1 and is
  not cleared by ``hresetn`` (interface notes, sections Register map and Resets). STATUS[3]
  keeps its meaning.
* ID reads 0x524D4D21 (base revision 2, metal revision 1).
* No port, pin, clock tree or cell moves, and the SDC is unchanged. The timing models are
  written again from the changed layout. The path to ``ahb_rdata[4]`` now ends in a spare
  OAI22 in place of an inverter.
* Four spares of the host cluster ``spare_00`` are used, so a later fix at the host registers
  has that cluster's remaining cells and the second host cluster.

Release 1.5
-----------

Release 1.5 is a new base build whose RTL carries release 1.4's live framing flag and two
repairs. Release run ``r11`` (``runs/r11.rst``) laid it out at commit ``153f2e8`` and ran its
checks at ``92a9da9``; the sign-off command ended SIGNOFF OPEN, every check passing and the
throughput goal open on the pending list, so release 1.5 is not signed off. Its hand-off comes
from that run's final database, with its ``SHA256SUMS`` in the record. The figures of the other
sections are release 1.1's unless they say otherwise; release 1.5's are in the run record and
the README.

What changes for the chip team:

* ID reads 0x524D4D30 (base revision 3, metal revision 0).
* STATUS[4] behaves as in release 1.4, from ordinary logic instead of spares.
* ``hresetn`` no longer clears COMMAND and DATA0 to DATA3. The core reset clears them, and a
  DATA write is ignored while STATUS[0] reads 1.
* A carrier counts as loading from the edge at which the west port accepts a beat of it, so
  STATUS and CONFIGURE's idle test see the beats that wait in the ingest's input buffer.
* The pins, outline, keep-out and SDC are release 1.3's. Setup at SS is +5.0 ps and hold at FF
  +6.5 ps; ``clk_core`` reaches its sinks at up to 342.7 ps at SS (release 1.3: 326.6) and the
  worst SRAM offset from plan is 14.4 ps (11.6), both within the schedule's limits of 350 and
  15 ps. The timing models are written again from this layout.
* The block sustains less than one data RE per core cycle at 256QAM: with two carriers and
  equal E from E_min up, at least the bound of the specification's E_min table (0.992 to 0.997
  by K at ``COMPACT_WIDTH`` 16), and less with E not all equal (specification, section
  Throughput). A chip that needs the full rate must plan for that shortfall.

What the hand-off leaves unchecked
----------------------------------

* The SRAMs have typical views only, read at every corner with a 10% derate in the block's
  SDC. Every SRAM path is an estimate. No SRAM path reaches a port, so the models carry them
  only through the SRAM clock pins' insertion delay.
* The margins are thin: hold +4.8 ps at FF, ``clk_core`` insertion delay 340.4 ps against
  350 ps at SS, and the offsets of ``u_cbuf_bank1`` and ``u_cbuf_bank3`` 0.5 and 0.4 ps inside
  their 15 ps at SS.
* The sign-off timing has no crosstalk analysis.
* The sign-off command ran the kit's DRC deck on 107 of the die's 532 windows, and does not
  judge 63,295 markers in 18 rules that stock blocks break too. ASAP7 has no LVS deck, so LVS
  traced the GDS's metal and vias to the cells' pins and extracted no device. Both take the
  SRAMs as black boxes with their LEF pins.
* Power and IR drop are estimates (section Supplies and IR drop).
* The ``shift`` models time the registers behind the clock gates only because the views move
  the test enable's constant off the gates (above). The sign-off command times them on its own.
* The hold models move each clock-to-output table by one gap at the block's own load, so the
  table's slope against load is the late path's (above).
* No top-level grid, routing or placement against this LEF was built, and how the sensor's
  wires leave the keep-out is open.
