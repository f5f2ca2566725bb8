ECO on run r3's routed database
===============================

Run ``eco_r3`` is the ECO stage (``flow/eco.tcl`` with ``ECO=on``) on a copy of run ``r3``'s
``7_2_detail_route.odb``, 8 threads, jemalloc preloaded, with the port budgets read again after
extraction and the stage's new slew repair of the constant nets. It was to close r3's two open
sign-off items on the routed wires: hold at FF on 57 port paths and the scan-enable slew at SS.
The first attempt's route did not converge and was stopped. The second, with the clock trees'
non-default rule taken off before the route, ended with no marker in 29 minutes.

Edits
-----

On the extracted wires, with both corners loaded and the SDC read after the SPEF, the stage read
what sign-off reads:

::

   routed slow: worst setup slack 9.4 ps, worst hold slack 19.1 ps
   routed fast: worst setup slack 249.0 ps, worst hold slack -11.0 ps

- The slew repair of the constant nets (case analysis lifted, 5% margin) found one net
  (``net17500``) and put 2 buffers on it.
- 105 endpoints lay within 2 ps of a hold miss. Each got one BUFx2 for every 8 ps it lacked, 107
  in all, and none was left out for its setup slack.
- The 109 new cells were legalized with every other cell locked (largest move 3.9 um). 454 nets
  lost their wires: those of the new cells, 231 whose wires lie beside a new cell and 8 cut on a pin.

Route, first attempt
--------------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Time
     - Markers at the end
   * - 0
     - 32 min
     - 1,723
   * - 1
     - 33 min
     - 902
   * - 2
     - 17 min
     - 885
   * - 3
     - stopped at 10%
     -

The router's peak was 38.6 GB, and memory fell back to 9 to 13 GB between batches of tiles. A
second run of the same stage without jemalloc (passes 0 and 1 only, to get the marker report)
peaked at 46.1 GB by the router's count, with 47 GB in the machine.

Of the 902 markers after pass 1, 881 are metal spacing (285 on M1, 594 on M2), 12 end-of-line
keep-out, 3 end-of-line spacing and 6 shorts. 715 name the VDD or VSS rails and 882 name a clock
net, mostly the trunks of the carrier-table gates (``clknet_0_u_carrier_table.g_carrier[*]``),
which the stage did not touch. These trunks are among the 290 clock nets that carry the tree
builder's non-default rule (``CTS_NDR_*``, double spacing). The router's own checker
(``drt::check_drc``) finds nothing at two of the marker sites on the database just before the
route, so the markers come from the route and not from the restored wires. Passes 1 and 2 did not
reduce them.

Route, second attempt
---------------------

The stage now takes the non-default rule off every net before its route (the wires stay as
routed). Same database and edits:

.. list-table::
   :header-rows: 1

   * - Pass
     - Time
     - Markers at the end
   * - 0
     - 10 min
     - 850
   * - 1
     - 10 min
     - 21
   * - 2
     - 10 s
     - 3
   * - 3
     - 2 s
     - 0

No marker is on M1 and none names a supply rail. The stage took 29 minutes in all, 38.2 GB at
the router's peak. On its own extraction afterwards, with both corners loaded:

::

   eco slow: worst setup slack 9.4 ps, worst hold slack 21.0 ps
   eco fast: worst setup slack 249.1 ps, worst hold slack 0.5 ps

Hold at FF is met by 0.5 ps, on an endpoint that got no buffer (section Calibration).

Sign-off on the result
----------------------

The final stage and the GDS were built from this database in a clean clone of commit
``218c1b2`` (the final stage is unchanged since), and the sign-off command ran its slack and
electrical checks alone on them (``--only slack,electrical``), with r3's pending list:

::

   FAIL  electrical   13 of 14 items passed, 552 s
           fail pending/*: nothing fails under the pending row rmm:electrical: remove the row
   FAIL  slack        42 of 43 items passed, 553 s
           fail pending/*: nothing fails under the pending row rmm:slack: remove the row
   figures: period_ns=0.88889 setup_slack_ns=0.009367 hold_slack_ns=0.000481

Every timing and electrical item passes in both modes at SS, TT and FF; the one failing item of
each check is the pending row, which no longer covers a miss. Both rows are gone from the
pending list. The other sign-off checks were not run on this layout.

Calibration
-----------

``scripts/hold_slacks.tcl`` read the hold slack of each endpoint within 30 ps of a miss at FF in
func, on the routed database with its SPEF and on the stage's result with its own, and
``scripts/hold_gain.py`` compared the two (stage settings of the time: 2 ps margin, 8 ps a buffer):

::

   chained endpoints: 96; gain a buffer: least 9.64 ps, median 12.62 ps, most 24.81 ps
   endpoints left alone: 28858; 10487 lost slack, the most 3.10 ps
     u_ingest.skid_entry[1][29]$_DFFE_PP_/SI: 23.74 -> 20.64 ps
   endpoints under 2 ps before: 96
   endpoints under 5 ps before: 183

Each BUFx2 gave at least 9.6 ps, so 8 ps a buffer is on the safe side. The worst endpoint after
the stage, ``u_ingest.head_tdata[29]`` at +0.48 ps, had 2.46 ps before and no buffer: the
stage's route took up to 3.1 ps from endpoints that it did not chain (the rerouted neighbours of
the new cells). The stage's margin is therefore 5 ps since this record, which covers that loss
with 1.9 ps to spare and chains about 183 endpoints on this database instead of 96. The new
margin has not been run on this database.

Open
----

- The stage is make's default now, but no full run has gone through it. Its hold margin was
  thin (+0.48 ps at FF by sign-off's reading) and is wider since (section Calibration).
- Not run on this layout: routing, DRC, LVS, clocks and the other sign-off checks.
- The causes that the ECO mends are now also fixed before routing (run record "Port budgets and
  constant-net slew"), which a full run has not yet confirmed.
