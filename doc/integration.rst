Vryburg-RMM integration notes
=============================

``rmm`` is one hard block, closed flat on ASAP7. The exciter chip carries two of them. These
notes give the chip team what it needs to place, connect and time the block. The behaviour at
the ports is in the interface specification, and the design and its margins are in the
specification.

Every figure here comes from run ``r3``, a clean checkout of commit ``022fb22`` built to GDS
by ``make signoff``, and from the hand-off views written from its final database, except in
the section Timing abstract, whose models and comparisons are those of release run ``r5``
(commit ``f3b1cb1``, not yet through ``make handoff``).
The block is not signed off. The sign-off command ended run ``r3`` with SIGNOFF FAIL: 25 checks
passed, slack and electrical were open (hold at FF misses by 10.6 ps on 57 endpoints in both
modes, all from input ports, the worst from ``scan_in[2]``, and 14 scan-enable pins are over the
slew limit at SS), and the faults check failed because one planted fault rests on the
project's clock-schedule check, which fails on the clean layout (below). The README lists
every open item.

Outline and keep-out
--------------------

The outline is an exact 3:2 rectangle, long side east-west, set as ``die_width`` and
``die_height`` in ``flow/settings.tcl``. The origin is at the lower-left corner.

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
layout's pins differ from the committed files. Both files now come from run ``r3``.

The pin placer ordered the pins to shorten the wires, so bus bits are interleaved. A bus is shown
as one line only where its bits stand in a run of consecutive orders.

.. include:: pin_order.inc

Supplies and IR drop
--------------------

The supply pins are the block's M8 and M9 straps, 1.6 um wide at 21.6 um pitch for each net,
with VDD and VSS 10.8 um apart. The M8 straps run the width of the core (x 2.16 to 270.81) and
the M9 straps its height.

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

The block is analysed for a static IR drop of 3% per rail, measured from its own M8 and M9 pins.
The drop of the top's grid down to those pins adds to it, so the chip's limit must be shared out
between the top and the block. In the sign-off of run ``r3`` the analysis took the block's power
as 82.6 mW and found a worst drop of 7.78 mV (1.11%) on VDD and 8.03 mV (1.15%) on VSS.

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
``s_axis``, ``m_axis`` and ``ahb`` ports. Both come from ``make abstract_check`` on run ``r3``
(reports ``abstract_func_CORNER.txt``).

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
     - 205.9
     - 354.8
     - 257.6 to 286.3
     - 350
   * - ``clk_core``
     - TT
     - 168.0
     - 296.9
     - 210.5 to 235.0
     - 350
   * - ``clk_core``
     - FF
     - 145.1
     - 269.1
     - 186.9 to 209.7
     - 350
   * - ``clk_mod``
     - SS
     - 101.7
     - 151.5
     - 101.9 to 151.5
     - 350
   * - ``clk_mod``
     - TT
     - 87.4
     - 129.6
     - 87.6 to 129.6
     - 350
   * - ``clk_mod``
     - FF
     - 80.6
     - 118.9
     - 80.8 to 118.9
     - 350
   * - ``hclk``
     - SS
     - 58.1
     - 71.4
     - 58.2 to 71.4
     - none
   * - ``hclk``
     - TT
     - 45.9
     - 57.3
     - 46.2 to 57.3
     - none
   * - ``hclk``
     - FF
     - 39.6
     - 50.3
     - 40.1 to 50.3
     - none

The latest ``clk_core`` arc at SS is 354.8 ps, above the 350 ps limit. The limit itself is
judged by the clock schedule check (below), which reads the sign-off SDC, with its 5% derate
and a ``BUFx2`` driving the clock pin, and takes each pin midway between its early and late
arrival.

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

The SRAM clocks are scheduled early against the mean register arrival, by 50 ps at SS and 33 ps
at FF for every group. The plan is set in ``flow/settings.tcl`` and derived in the
specification (section Planned offsets). ``make clock_schedule`` measures the final layout with
its SPEF under the sign-off SDC, one corner a session, and writes
``reports/clock_schedule_SS.txt`` and ``reports/clock_schedule_FF.txt``. Each SRAM must be
within 15 ps of its corner's plan, and skew outside the schedule must stay within 80 ps. A
group's achieved offset is the mean of its SRAMs.

The figures below are from run ``r3``, measured by the hand-off on its final database. Every
SRAM is within 15 ps of plan at SS. At FF ``u_grid_bank3`` is 16.2 ps early, and skew outside
the schedule misses at both corners.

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
     - -54.6
     - -4.6
     - -33
     - -44.5
     - -11.5
   * - ``u_cbuf_bank1``
     - -50
     - -43.9
     - 6.1
     - -33
     - -44.9
     - -11.9
   * - ``u_cbuf_bank2``
     - -50
     - -54.5
     - -4.5
     - -33
     - -44.4
     - -11.4
   * - ``u_cbuf_bank3``
     - -50
     - -43.8
     - 6.2
     - -33
     - -44.8
     - -11.8
   * - ``u_context_ram``
     - -50
     - -62.4
     - -12.4
     - -33
     - -44.8
     - -11.8
   * - ``u_grid_bank0``
     - -50
     - -41.4
     - 8.6
     - -33
     - -42.7
     - -9.7
   * - ``u_grid_bank1``
     - -50
     - -55.1
     - -5.1
     - -33
     - -47.2
     - -14.2
   * - ``u_grid_bank2``
     - -50
     - -41.6
     - 8.4
     - -33
     - -43.1
     - -10.1
   * - ``u_grid_bank3``
     - -50
     - -57.6
     - -7.6
     - -33
     - -49.2
     - -16.2 (miss)
   * - Group context
     - -50
     - -62.4
     - -12.4
     - -33
     - -44.8
     - -11.8
   * - Group grid
     - -50
     - -48.9
     - 1.1
     - -33
     - -45.5
     - -12.5
   * - Group buffer
     - -50
     - -49.2
     - 0.8
     - -33
     - -44.7
     - -11.7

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
     - 377.4 (miss)
     - 97.6 (miss)
     - 274.6
     - 86.0 (miss)
     - 350 and 80
   * - ``clk_mod``
     - 209.0
     - 43.7
     - 137.3
     - 33.6
     - 350 and 80
   * - ``hclk``
     - 92.9
     - 9.2
     - 59.2
     - 8.2
     - 80 (skew)

The mean register arrival of ``clk_core`` is 304.1 ps at SS and 209.3 ps at FF, against which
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
are those that the stitch stage of run ``r3`` reported. The project's scan shift check runs after sign-off and had
not reported on run ``r3``.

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
fails on that arc. On release run ``r5``'s final layout the five models
and their hold models were compared by the same script in sessions of their own, beside the
sign-off command and before ``make handoff`` ran: each pair matched the block on 988 values with
a largest difference under 1 fs, the ``shift`` models as many as the ``func`` ones, and the
latest ``clk_core`` tree arc of the ``shift`` model at FF is the ``func`` one's, 240.1 ps. The
probe's copy of ``rmm_FF_min.lib``, with ``ahb_readyout``'s rising clock-to-output moved by
2 ps, failed on that arc (110.900 ps against the block's 108.900). (On run ``r3`` the five
models of that time, without hold models and with the gated registers missing in ``shift``,
had passed with 814 and 798 values.) Fourteen inputs and six outputs have no timing on either
side: the unread inputs (``ahb_addr[1:0]``, ``ahb_burst``, ``ahb_prot``, ``ahb_trans[0]``,
``s_axis_tuser[47:46]``), ``test_mode`` and ``scan_en``, which case analysis holds in both
modes, and the constant outputs ``m_axis_tdata[47:42]``.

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

In the LEF of run ``r3`` the opening spans x 168.804 to 193.698 um and y 78.624 to 103.356 um,
which matches the layout's own routing blockages on M1 to M4.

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

On a copy of run ``r3``'s final database, ``make views`` and then ``make handoff``, both with
``NUM_THREADS=3``, took 6 min 49 s and 13 min 42 s. The LEF, the five models, the five
comparisons and the pin order check passed, the last after ``make pin_order`` had written both
pin order files from run ``r3``. The clock schedule failed at both corners as above, so the
hand-off stopped there and wrote no ``SHA256SUMS`` and no ``reports/`` in ``BUILD/handoff``.

What the hand-off leaves unchecked
----------------------------------

* The block is not signed off (SIGNOFF FAIL in run ``r3``). The clock schedule misses
  (``clk_core`` insertion delay at SS, skew outside the schedule at SS and FF, ``u_grid_bank3``
  at FF), hold at FF misses on input ports, and 14 scan-enable pins are over the slew limit.
* The scan shift check of run ``r3`` passed through all 8 chains (22,831 flops).
* The ``shift`` models time the registers behind the clock gates only because the views move
  the test enable's constant off the gates (above); the sign-off command times them on its own.
* The SRAMs have typical views only, read at every corner with a 10% derate in the block's
  SDC. Every SRAM path is an estimate. No SRAM path reaches a port, so the models carry them
  only through the SRAM clock pins' insertion delay.
* The hold models move each clock-to-output table by one gap at the block's own load, so the
  table's slope against load is the late path's (above).
* No top-level grid, routing or placement against this LEF was built, and how the sensor's
  wires leave the keep-out is open.
