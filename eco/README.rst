Functional ECO: modulation code in the output tag
=================================================

Release 1.2 is release 1.1 with one functional change, made on release 1.1's routed database as
a block owner makes a change after hand-off. Tag bits [11:10] of the east output
(``m_axis_tdata[43:42]``) carry the modulation code of a data RE (0 QPSK, 1 16QAM, 2 64QAM,
3 256QAM), the code that the label already carries in bits [9:8]. A reference RE has them at 0,
and tag bits [15:12] stay 0.

The frozen tree
---------------

``rtl/``, ``tb/``, ``model/``, ``tests/``, ``constraints/`` and ``flow/`` stay as release 1.1
has them, so ``make signoff`` still rebuilds release 1.1. The change is a set of patches that
``eco/make_src.sh`` applies, in name order, to a copy in ``build/eco/src``, whose cases it then
writes again with the patched model:

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``patches/10_tag_modulation.patch``
     - ``rmm_readout``: ``level_tag`` takes the label's bits [9:8] on a data RE and 0 on a
       reference RE, and the bits travel with the rest of the tag through the product stage,
       the output and spare registers and the asynchronous FIFO. The reference model writes
       the same bits, and its tests check them in every case file.
   * - ``patches/20_tag_modulation_bench.patch``
     - The bench reads the copy's cases (``CASE_FOLDER``) and checks tag bits [11:10] and
       [15:12] of every RE against the modulation that it works out from the case's own beats
       and commands, apart from the comparison of whole words. Each run prints its counts by
       kind and fails where a kind that its case holds was never checked.
   * - ``patches/30_review_reference_between_modulations.patch``
     - From the review (``eco/review.rst``, finding 1): the ``host`` case puts a reference RE
       between carrier 0's last 256QAM RE and its first 16QAM RE, and the bench counts such
       REs as a kind of their own.

``eco/mutant_check.sh`` applies each of ``mutants/*.patch`` (the reference RE not masked, the
two bits swapped, a reserved bit set) to a further copy and passes only where the bench fails
on each with a line of the tag check.

The layout change
-----------------

No tool computes a functional patch, so the change is carried by script:

1. The patched RTL is synthesized with the flow's own synthesis script (``build/eco/1_synth.v``).
2. ``eco/cone.py`` compares it with release 1.1's synthesized netlist. The registers that 1.1
   lacks are new: ``level_tag[11:10]``, ``amplitude_tag[11:10]``, ``spare_word[43:42]``,
   ``fifo_wr_data[43:42]``, ``u_fifo.entries[0..15][43:42]`` and ``m_axis_tdata[43:42]``, 42
   in all, since synthesis had pruned the constant tag bits. Their data cones, and those of
   ``m_axis_tdata[43:42]``, are traced back to existing registers and ports; a plan names the
   cells (195 cone cells) and, for every net at a cone's edge, the register pin or port that
   gives it in the layout.
3. ``eco/functional.tcl`` takes release 1.1's final database, takes out the fillers, adds the
   cells, connects the cones to the existing nets and lets the cones drive the two tied output
   nets (the tie cells stay, with their outputs open). New registers are scan flops. Each
   starts on the existing register of its word whose bit is nearest, each cone cell between
   its neighbours, and all are legalized with every existing cell locked. A new register joins
   the clock leaf net of the nearest register sink that its clock reaches through buffers alone,
   and the scan chain of its domain right after the nearest scan flop on such a leaf. New
   endpoints within 15 ps of a hold miss get buffers. The nets of new cells lose their wires
   and are routed again, with the nets whose M1 and M2 wires crowd a new cell, and the route
   must end with no marker (``eco_routed.odb`` is kept). The fill is placed again, which gives
   every filler that comes back to its place its old name, and DEF, netlist, SDC and SPEF
   follow.
4. GDS, the views, ``signoff/rmm_eco.toml`` with a [frozen] table against release 1.1's final
   database (ports, placement, clock tree, pins, pin order and outline kept, the 42 new
   registers named as new clock sinks), and the project's own checks on the new layout.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make eco_release``
     - After ``make signoff``: the whole ECO from release 1.1's final database, that is the
       layout, ``eco_mutants``, ``eco_signoff``, ``eco_own_checks`` and ``eco_handoff``.
       The sign-off command compares its figures with the ``rmm_eco`` row of
       ``runs/signoff.csv``; ``SIGNOFF_ARGS=--record`` writes that row afresh
   * - ``make eco_layout``
     - patched copy, synthesis, plan and the layout script, then GDS (``build/eco``)
   * - ``make eco_bench``
     - lock, design, bench, coverage and mutants of the patched copy (the sign-off run of
       ``eco_signoff`` holds them too)
   * - ``make eco_mutants``
     - ``eco/mutant_check.sh``
   * - ``make eco_signoff``
     - the sign-off command on ``signoff/rmm_eco.toml`` (``build/signoff/rmm_eco``)
   * - ``make eco_own_checks``
     - clock schedule at SS and FF, four-state run and switch check on the patched copy, scan
       shift and layout figures on the ECO's database
   * - ``make eco_handoff``
     - views, abstract comparison and probe, pin order and clock schedule, collected in
       ``build/eco/handoff``

``flow/``, ``rtl/`` and the rest of the frozen tree are not read differently, so ``make
signoff`` still builds release 1.1.
