Vryburg-RMM integration notes
=============================

``rmm`` is one hard block, closed flat on ASAP7. The exciter chip carries two of them. These
notes give what the chip team needs to place, connect and time it. The behaviour at the ports
is in the interface specification, and the design and its margins in the specification.

Outline and pins
----------------

The outline is a 3:2 rectangle, long side east-west: a die of 272.376 x 183.060 um
(49,861 um2) for the frozen RTL at 53% starting utilization, as the floorplan stage of commit
``643f736`` gives it. The LEF that ``make views`` writes carries it.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Edge
     - Pins
     - Layer
   * - West
     - ``s_axis_*``, facing the encoder, at the height of the logic band
     - M4
   * - East
     - ``m_axis_*``, facing the modulator, at the height of the logic band
     - M4
   * - North
     - ``ahb_*`` in the middle third, with the clocks, resets and test ports beside them
     - M5
   * - South
     - None
     -

The supply pins are the M8 and M9 straps at 21.6 um pitch. Signals inside the block use M2 to
M7, so the top may route over the block on M8 and M9 between the supply straps.

A 25 x 25 um keep-out is centred on the long axis, a third of the way in from the east edge. It
is reserved for the slice's process monitor and thermal sensor, which the top places over the
expected hot spot. The block puts no cells there and no wires on M1 to M4, and its own routing
above M4 may cross it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Notes
   * - ``clk_core``
     - 1.125 GHz
     - Core PLL. Insertion delay at most 350 ps.
   * - ``clk_mod``
     - 983.04 MHz
     - Modulator PLL, asynchronous to the others. Insertion delay at most 350 ps.
   * - ``hclk``
     - 250 MHz
     - Fabric clock, asynchronous to the others

The block has no clock divider or multiplexer. Its port budgets are set against the mean
arrival of each clock at the port registers, which the timing abstract gives.

* ``rst_core_n`` and ``rst_mod_n`` may be asserted and released at any time, with no relation
  to a clock. ``hresetn`` may be asserted at any time and must be released on an ``hclk``
  edge.
* Each reset must be held for at least 16 ns. No order between the three is needed.
* After ``rst_core_n`` the host must configure every carrier again before the encoder sends its
  blocks, and the encoder must restart at a block's first beat.

Constraints
-----------

The constraints are kept by mode in ``constraints/rmm_func.sdc`` and
``constraints/rmm_shift.sdc``. Every timing exception there carries its reason.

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
   * - Clock crossings
     - Bounded to one period of the faster clock, no hold check
     - As ``func``
   * - Asynchronous resets
     - 500 ps maximum delay from the pin, no hold check
     - As ``func``

Scan
----

There are 8 chains of mux-D scan flops, stitched by location. Chains 0 to 5 shift on
``clk_core``, chain 6 on ``clk_mod`` and chain 7 on ``hclk``, from ``scan_in[n]`` to
``scan_out[n]``. Shift runs at 100 MHz with ``test_mode`` and ``scan_en`` high. ``test_mode``
holds the block's internal resets inactive, so the reset pins need no tester control during
shift. The flops of the two reset synchronizers are not on a chain.

Power
-----

The block is analysed for a static IR drop of 3% per rail, measured from its own M8 and M9
pins. The drop of the top's grid down to those pins adds to it, so the chip's limit must be
shared out between the top and the block. The nine SRAMs draw about 38 mW in the analysis.

Hand-off
--------

The hand-off carries:

* GDS and LEF of the routed block, with the pin order,
* the Liberty timing abstract at the slow and fast corners,
* the netlist and its SPEF,
* the SDC for both modes,
* the skew schedule with each group's planned and achieved offset at SS and FF.

``make handoff`` builds them from the final database: ``8_final.gds``, ``views/rmm.lef``,
``views/rmm_SS.lib`` and ``views/rmm_FF.lib`` (each written in a session with one corner
loaded, and without the clock ports' driving cell), ``8_final.v``, ``8_final.spef`` and
``8_final.sdc``, beside ``constraints/rmm_func.sdc`` and ``constraints/rmm_shift.sdc``. The
schedule's planned offsets stand in the specification, and ``scripts/clock_schedule.tcl``
reports the achieved ones (section Achieved offsets of the specification, run ``full_w16``).
Run ``full_w16`` built the routed database, GDS, netlist, SPEF, SDC and views from a clean
checkout; they are not committed, since the block is not signed off.
