ECO stage confined to its own nets
==================================

The ECO stage (``flow/eco.tcl``) times the routed block on extracted wires, repairs the last
setup misses by sizing, puts a delay buffer in front of every endpoint within 2 ps of a hold miss,
legalizes the new cells with every other cell locked, and routes again only the nets that this
touched. In run ``full_w16`` its incremental detailed route reached 1,486,958 markers and 46.6 GB
at 30% of the first pass and was stopped. This record finds the cause, describes the fix in commit
``b1f99f4``, and gives what the fixed stage did on a copy of ``full_w16``'s routed database.

All runs here read ``7_2_detail_route.odb`` of ``full_w16`` in a build folder of their own, with
``ECO=on`` and 4 threads, as make's stage rule calls the script.

Cause
-----

The stage extracts the routed wires before it repairs, and it then handed that same database to
the router. OpenROAD's extraction rewrites every signal wire in connection order first, and the
rewrite is not the router's wiring:

- The routed database has 187,222 patches (the router's small metal rectangles at vias) on 66,536
  of its 105,044 routed signal nets. After ``extract_parasitics`` it has none.
- The router's checker (``drt::check_drc``) finds 21 markers in a 50 x 20 um window at
  x = 195 to 245 um, y = 145 to 165 um of the routed database, all on tile edges, which the sign-off
  routing check leaves out. In the same window of the extracted database it finds 46,784: shorts,
  non-rectangular shapes and minimum areas (10,000 each, where the report stops counting), metal
  spacing (7,124), end-of-line rules (7,983), corner spacing (1,164) and via enclosure (512).

The nets that the stopped log names again and again are of this kind. ``net12077`` is the D net of
``segment_word[32]`` in 24 carrier-table registers, driven by ``place12077`` (BUFx2), and
``net12046`` that of ``segment_word[9]`` in 64 registers, driven by ``place12046`` (BUFx5). Neither
has a new, resized or moved cell, neither lost its wire, and their own global-route guides cover
the marker sites (4 of 48 and 3 of 124 guides). No new cell lies within 0.6 um of
``net12077``'s site, and one hold buffer lies 0.15 um beside ``net12046``'s. On the extracted
database the checker gives, at each net's own M2 to M3 via (203.121, 159.723 and 240.561, 160.497
um), exactly the non-rectangular M2 shapes that the stopped log prints::

   Rect Only  net12077  (203.1120, 159.7140) - (203.1300, 159.7500) on Layer M2
   Rect Only  net12077  (203.0940, 159.7140) - (203.1300, 159.7320) on Layer M2
   Rect Only  net12077  (203.1120, 159.6960) - (203.1300, 159.7320) on Layer M2
   Rect Only  net12077  (203.1120, 159.7140) - (203.1480, 159.7320) on Layer M2
   Short      net12077, inst g_carrier[22].segment_word[32]  (203.1120, 159.6780) - (203.1300, 159.6960) on M2
   Min Area   net12077  (203.1120, 159.7090) - (203.1300, 159.7370) on Layer M3

The routed database has no marker in that window. On a database that already carries wiring,
the router's first three passes keep the wires of every net that has some and route only the
others, so these markers cannot be repaired there. Each one also adds marker cost to its worker,
which is where the memory went.

The three other causes that we had in mind were ruled out. The marker sites lie on untouched
wires away from the new cells, no wire was cut in part (``dbWire_destroy`` takes a net's whole
wire), and the guides cover the kept wires.

Fix
---

- Before extraction the stage copies every signal wire (``dbWire_create`` on the block, then
  ``append``), and after the repair it attaches each copy to its net again, in place of the
  rewritten wire. The extracted parasitics are removed from the database.
- Besides the 676 nets of new, resized or moved cells, every untouched net whose M1 or M2 wire, or
  a via down to M2, comes within 0.072 um (two M2 track pitches) of such a cell loses its wire
  too. These would crowd the new pins, and the router would not move them in its first passes. In
  this ECO that adds 986 nets, so 1,662 nets are routed again out of 105,651.
- The stage writes its database before a second extraction, which times the result at both
  corners.

Checked on the database just before routing (a copy of the stage stopped there): every one of the
103,717 kept wires has the same entries as in the routed database, with 178,462 patches (the other
8,760 belonged to the rerouted nets). In the 50 x 20 um window the checker finds 10 markers, each
at a place where the routed database has one too.

Runs of the fixed stage
-----------------------

The ECO itself was the same in each run::

   routed slow: worst setup slack -10.9 ps, worst hold slack 0.7 ps
   routed fast: worst setup slack 237.5 ps, worst hold slack -13.2 ps
   [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
   hold ECO: 335 endpoints within 2.0 ps of a miss
   ECO: 338 new or resized cells
   ECO: 1662 nets lose their wires, 986 of them beside a new, resized or moved cell

Up to there the stage took under 4 minutes and 5.5 GB. The detailed route was started only with at
least 36 GB available, and each run was watched and stopped if available memory fell under 4 GB.

.. list-table:: First pass of the detailed route
   :header-rows: 1

   * - Run
     - Pin access
     - 10%
     - 20%
     - 30%
     - 40%
     - 50%
     - 60%
     - End
   * - ``MALLOC_ARENA_MAX=2``
     - 21:18
     - 4:30, 0, 20.6 GB
     - 10:31, 0, 32.8 GB
     -
     -
     -
     -
     - stopped at 14 min, 39.7 GB
   * - jemalloc
     - 5:16
     - 2:55, 0, 19.6 GB
     - 7:53, 0, 31.2 GB
     - 11:19, 2,313, 11.3 GB
     - 16:43, 2,313, 24.9 GB
     - 22:07, 2,313, 37.3 GB
     - 25:12, 4,127, 19.5 GB
     - stopped by hand at 29 min

Each cell gives the router's own line: time into the pass, markers, memory. In the pass of run
``full_w16`` the count at 30% was 1,486,958.

- With ``MALLOC_ARENA_MAX=2`` pin access took four times as long as with jemalloc, and memory only
  grew. That run was stopped with 3.4 GB available.
- With jemalloc (``LD_PRELOAD`` of the installed ``libjemalloc.so.2``) memory fell back to 10 GB
  each time a batch of tiles ended, and rose to 37.4 GB within a batch. The run was stopped by
  hand 29 minutes into the first pass (4,127 markers at 60%), two minutes after the full layout
  run ``r3`` had started its own detailed route on the same machine, since the two would not
  have fitted in memory together. No ECO route has run to its end since the fix.

The router's first pass visits every tile of the die even when only 1,662 nets are routed, and
holds a whole batch of tiles in memory, so the ECO's route needs about as much memory as a full
detailed route of the block (42.4 GB in ``full_w16`` at 8 threads).

Not done: a route of the fixed stage to its end, so the stage's slack after the ECO and its
time are not known, and ``ECO=on`` is not make's default. The incremental route of the fixed
stage runs the whole die's first pass, so it needs the machine to itself.
