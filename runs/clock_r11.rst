Clock insertion and SRAM offsets of r11
=======================================

Release run ``r11`` met the requirements' clock limits but missed two of release 1.3's own,
tighter targets: ``clk_core`` insertion at SS of 342.7 ps (target 330, limit 350) and a worst
SRAM offset from plan of 14.4 ps (``u_context_ram`` at FF, target 12, limit 15). We read r11's
databases to find where the time went. Nothing was rebuilt and the layout is unchanged.

``scripts/clock_tree_probe.tcl`` opens a database as the clock schedule check does, one corner a
session, and lists every ``clk_core`` register's clock arrival (midpoint of early and late, as
the check measures), the path to the latest register and to a named SRAM, and every SRAM's
offset. ``scripts/clock_compare.py`` matches two of its tables register by register, and
``scripts/def_wires.py`` gives the routed length by layer of named nets from the DEF. From the
repository root, with ``R`` r11's build folder (commit ``153f2e8`` for the layout)::

   CORNER=slow ODB=$R/6_cts.odb OUT=cts_slow SRAM_PATHS=u_context_ram.u_macro \
       openroad -no_init -exit -threads 3 scripts/clock_tree_probe.tcl
   CORNER=slow ODB=$R/8_final.odb SPEF=$R/8_final.spef OUT=final_slow SRAM_PATHS=u_context_ram.u_macro \
       openroad -no_init -exit -threads 3 scripts/clock_tree_probe.tcl
   (the same with CORNER=fast)
   python3 scripts/clock_compare.py cts_slow.csv final_slow.csv 6_cts final
   python3 scripts/def_wires.py $R/8_final.def 'clkbuf_0_u_carrier_table.g_carrier\[5\].segment_clk/Y' ...

``6_cts.odb`` is read with placement estimates and the clock wires on M5, as the tree stage
sees them. The probe's final figures equal the sign-off command's: mean 304.8 ps and insertion
342.7 ps at SS, ``u_context_ram`` 14.4 ps off plan at FF and 13.5 ps at SS.

Insertion
---------

The latest register after routing is in carrier 5's segment-gated branch, which the tree stage
had estimated 55 ps under the latest register of the block. Routing made the carrier table's
gated branches later and the free-running registers earlier (mid arrivals at SS, ps)::

   branch kind                                           count 6_cts mean 6_cts max final mean final max   shift
   free-running                                          13145      328.0     349.8      303.7     324.1   -24.3
   u_carrier_table.g_carrier[*].u_common_gate.u_icg       2880      302.9     312.5      306.3     324.8     3.3
   u_carrier_table.g_carrier[*].u_segment_gate.u_icg      2624      288.5     301.2      304.1     342.7    15.6
   u_ingest.u_columns.g_gate[*].u_gate.u_icg              4096      312.6     328.3      308.0     330.3    -4.6

At FF the segment-gated branches moved by +21.9 ps on average and the free-running registers by
-13.3 ps. Of the 64 segment gates, carrier 5's moved most (+41.1 ps at SS over its 41 registers,
+46.0 at FF); the next four moved +28.7 to +31.9 ps at SS.

On the path to ``g_carrier[5].segment_word[40]``, two wires account for 41.0 of the 52.6 ps that
the register's late arrival gained at SS (47.8 ps on the midpoint):

.. list-table::
   :header-rows: 1

   * - Net
     - Pins, pin box
     - Routed
     - Wire delay, estimated
     - Wire delay, routed
   * - ``clknet_0_u_carrier_table.g_carrier[5].segment_clk``
     - 5, 55.3 um
     - 167.5 um (121.0 on M5, 45.7 on M4)
     - 5.1 ps
     - 33.5 ps
   * - ``clknet_3_4_0_clk_core``
     - 9, 38.9 um
     - 61.5 um
     - 14.3 ps
     - 26.9 ps

The first net, the root of the gate's own subtree, is routed three times its pin box. It is the
longest of the 64 segment-gate roots, whose mean is 76.1 um. Its capacitance rose from
17.9-20.4 fF to 29.6-32.0 fF, and the buffer that it drives took 33.7 ps instead of 24.9. Why the
router took the longer way was not looked for.

The global-route clock check of r11 (``reports/clock_schedule_global_route_SS.txt``) had already
given 339.0 ps at SS with run r3's routing shift added, over the target of 330. The flow stops
only at the limit of 350, so the layout went on.

SRAM offsets
------------

The tap stage aims each SRAM at its planned offset less the shift that routing gave its group
in run r3 (``tap_routed_shift`` in ``flow/settings.tcl``: -10.4 ps at SS and -9.8 at FF for
the context RAM). In r11 routing moved the context RAM about twice as far. Offsets off plan, in
ps:

.. list-table::
   :header-rows: 1

   * - SRAM, corner
     - Tree stage (estimate)
     - Global route (check, with r3's shift)
     - Routed
     - Moved by routing
   * - ``u_context_ram``, SS
     - +6.4
     - -8.3
     - -13.5
     - -19.9
   * - ``u_context_ram``, FF
     - +4.2
     - -9.4
     - -14.4
     - -18.6
   * - worst other, FF
     - -9.6 (``u_cbuf_bank3``)
     - -13.6 (``u_grid_bank0``)
     - -13.9 (``u_grid_bank0``)
     - -7.9 (``u_grid_bank0``)

The context RAM's tap hangs on ``clknet_2_2_0_clk_core_regs``, a net of six pins over a pin
box of 140.9 um, routed 204.9 um with 105.8 um on M6. Its delay to the tap fell from 32.7 ps
estimated to 18.6 ps routed at SS, and the SRAM's clock arrival fell by 32.5 ps while the
register mean fell by 12.7. Every SRAM came out earlier against the mean after routing, by 1.7
to 18.6 ps at FF and 2.8 to 19.9 ps at SS. At global route the check already showed four offsets
beyond 12 ps at FF (sign-off: three at FF and one at SS).

Not done
--------

* Run r9's databases are gone, so r11 was not compared with release 1.3 stage by stage. A
  rebuild of r9's commit up to the tree stage at four threads was started and not used, since
  only eight threads repeat r9.
* No fix was tried. ``tap_routed_shift`` and ``clock_route_shift`` still hold r3's figures.
* The cause of the detour of carrier 5's subtree root, and why the free-running registers gained
  more from routing than the estimate gave, were not looked for.
