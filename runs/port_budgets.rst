Port budgets and constant-net slew
==================================

Run ``r3`` missed hold by 10.6 ps at FF on 57 endpoints in both modes, every one on a path from an
input port (``scan_in[2]``, ``s_axis_tdata``, ``s_axis_tuser``) into the carrier table or the
ingest's head and skid registers. The flow's own final report read the worst hold as -0.9 ps. It
also missed the slew limit on 14 pins of the scan-enable tree at SS (342.1 ps against 320 ps). This
record finds both causes on r3's databases and gives the fixes in commit ``218c1b2``.

Port budgets
------------

The SDC gives every port its budget against the register nearest the mean clock arrival, which
``at_mean_arrival`` picks when the SDC is read (``-reference_pin``). Every stage read the SDC
right after the database, before any parasitics, so the pick rested on a tree without wires. We
read r3's final database and SPEF at FF alone, once with the SDC before the SPEF and once after:

.. list-table::
   :header-rows: 1

   * - SDC read
     - Reference register (clk_core)
     - ``scan_in[2]`` to ``g_carrier[14].segment_word[21]``
     - Worst hold
   * - before the SPEF
     - ``gr_rdata[387]``
     - +4.46 ps
     - -0.90 ps
   * - after the SPEF
     - ``u_ingest.row_entry[0][72]``
     - -10.64 ps
     - -10.64 ps
   * - after the SPEF, both corners in one session
     - ``u_ingest.u_columns.g_column[21].parity_bits[5]``
     - -10.99 ps
     - -10.99 ps

The first row is exactly the flow's reading and the second the sign-off command's. The register
picked without wires has its routed clock 15.1 ps later at FF than the one picked on the SPEF, so
every port path gained 15 ps of false hold slack. With both corners in one session the pick
differs but the slack stays within 0.4 ps of sign-off's.

The fix reads the SDC again once the parasitics are in: after each global-route estimate, in the
final report after the SPEF, in the ECO stage after its extraction, and in
``scripts/hold_slacks.tcl``. On r3's tree database (``6_cts.odb``) the global-route stage then
reads -36.3 ps of hold before repair, against -33.9 ps in r3, and its repair ends at +6.2 ps
(worst of SS and FF) with setup at +4.1 ps, as in r3.

The tree stage (``flow/clock_taps.tcl``) still repairs on budgets picked before its parasitics.
Its margin is overtaken by the global-route repair, so this was left as it is and not measured.

Scan-enable slew
----------------

``scan_en`` and ``test_mode`` are held constant in both modes. The global-route stage lifts their
case analysis once, builds their trees on placement parasitics to the slew limit, and every later
repair skips them as constant nets. On r3's global routes the worst of them, ``net17500`` (the
scan-enable feed of ``u_readout.read_pointer`` and ten fanout buffers), read 326.4 ps at SS, and
342.1 ps on the routed wires. Three changes were tried on r3's tree database:

.. list-table::
   :header-rows: 1

   * - Change
     - Buffers added
     - Hold at GR
     - Setup at GR
     - Kept
   * - lift the case analysis in the repair on the global routes (20% margin)
     - 913 in 453 nets
     - -32.9 ps
     - -9.5 ps
     - no
   * - build the trees with the 20% slew and 10% capacitance margins
     - 2,357 in 3 nets (888 in r3)
     - +6.3 ps
     - -4.5 ps
     - no
   * - repair the constant nets once more on the global routes, 8% margin
     - 44 in 22 nets
     - +6.2 ps
     - +4.1 ps
     - yes

In the first, the new buffers moved clock buffers of the carrier-table gates in legalization, and
the incremental route gave their nets longer wires: ``clkbuf_leaf_56_clk_core`` went from 62.3 ps
to 79.3 ps at FF and ``clkbuf_2_2__f`` of ``g_carrier[47]`` from 51.1 to 69.5 ps, which broke
hold between carrier-table gates by 32.9 ps. The second made the tree 2.7 times larger and area
1.4% more for a constant net. The third leaves the other nets as the main repair left them and
brings the worst constant-net slew on the global routes down to 294.2 ps (0 pins over 300 ps,
against 144 in r3). The margin of 8% covers the 5% that ``net17500`` rose from global route to
routed wires. The ECO stage repairs these trees once more on the routed wires, at 5%.

With the new tree
-----------------

Run ``gr_combined`` is a clean clone of commit ``441585a`` (these fixes and the tree stage of run
record "Clock trees against the routed wires") on r3's placed database, tree to global route
with 8 threads. Its global-route repair ends at setup +3.1 ps and hold +8.0 ps (worst of SS and
FF, port budgets on the routes), with 876 hold buffers at the tree stage and 485 at global route.
The constant nets took 40 buffers in 20 nets. The clock check on the global routes passes at both
corners with the same figures as that record's trial D:

::

   SS  clk_core  insertion 329.1  skew 60.9  (estimate 378.3 and 75.8 before the shift)
   FF  clk_core  insertion 236.7  skew 55.3  (estimate 274.8 and 72.3)
   worst SRAM offset  +13.3 ps at SS (u_cbuf_bank1), -12.7 ps at FF (u_grid_bank0)

Not run: a detailed route with these changes, so the routed slew and hold are not measured.
