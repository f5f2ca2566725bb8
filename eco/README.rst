Metal-only ECO: live framing flag and metal revision
====================================================

These files build release 1.4 and run at commit ``60dbcfe``, where the Makefile includes
``eco/eco.mk`` and ``make metal_release`` starts them. From release 1.5 the change is part of
the RTL, the Makefile leaves them out and neither the build nor CI runs them.

Release 1.4 is release 1.3 with one change, made in metal alone on release 1.3's final
database from the spare cells that its base layers carry. STATUS[4] shows the core's sticky
framing flag as it stands, seen on ``hclk`` through a two-flop synchronizer without a reset
and gated with the core's running state as ``hclk`` sees it, so it reads 0 whenever STATUS[0]
reads 1. The metal revision goes from 0 to 1, and ID reads 0x524D4D21.

The frozen tree
---------------

``rtl/``, ``tb/``, ``model/``, ``tests/``, ``constraints/`` and ``flow/`` stay as release 1.3
has them, so ``make signoff`` still builds release 1.3. The change is a set of patches that
``eco/make_src.sh`` applies, in name order, to a copy in ``build/metal/src``, whose cases it
then writes again with the model:

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``patches/10_status_live_framing.patch``
     - The carrier table brings out its sticky framing flag. ``rmm_ahb_regs`` takes it through
       ``u_framing_sync`` (an ``rmm_sync`` with its reset tied off) and shows it in STATUS[4]
       gated with ``~core_reset_hclk``. ``rmm_revision`` sets the metal revision to 1.
   * - ``patches/20_status_live_framing_bench.patch``
     - The bench expects ID 0x524D4D21 and judges STATUS[4] in every STATUS read against its
       own copy of the flag, kept from the framing errors that it sends, the CLEARs that it
       writes and the resets that it applies. A change must not show before the second
       ``hclk`` edge after its cause and must show three cycles after it is certain. Reads
       between the two are counted, not judged. ``test=reset_core`` adds twelve steps that set
       the flag, read STATUS every cycle through a STATUS command and a CLEAR, set it again
       and assert the core reset at a random phase, half of them in the race of review
       finding 17.
   * - ``patches/21_status_live_framing_xcheck.patch``
     - The four-state run checks every STATUS read for unknown bits and prints the value read
       after each reset.

``eco/mutant_check.sh`` applies each of ``mutants/*.patch`` to a further copy and passes only
where the bench fails on each with its own check's error line: a synchronizer stage dropped,
the gate with the running state dropped, STATUS[4] taken from STATUS[3]'s register, and the
metal revision at 2 and at 0.

The layout change
-----------------

The change uses four spares of the host cluster ``spare_00``, beside the read mux:

.. list-table::
   :header-rows: 1

   * - Spare
     - Becomes
   * - ``spare_00_flop_0``
     - the synchronizer's first stage, D from the flag register's QN (``_022872_``)
   * - ``spare_00_flop_1``
     - its second stage, 1.08 um away on the same ``hclk`` leaf
   * - ``spare_00_or2_0``
     - ``~framing_live``, from the second stage's QN and ``u_ahb.core_reset_hclk`` (STATUS[0])
   * - ``spare_00_oai22_0``
     - ahb_rdata[4]'s last gate: the old bit, or the live flag when STATUS is read (the
       STATUS decode ``_041434_``), in place of the inverter ``_088977_``, whose output is left
       open

The revision's bit 0 net moves from its low tie ``u_ahb.u_revision.bit_0`` to the high partner
``u_ahb.u_revision.other_0`` beside it. The stage takes dont_touch off the two spare gates for
good, and off the cluster's low net, the revision net and the two revision ties only while
their pins change, since the spare check holds ties to dont_touch.

No cell is added, moved, resized or removed, fill included. ``eco/metal_plan.tcl`` lists every
cell, net and connection that the change expects, and the stage stops on any difference. The
steps, each one OpenROAD script run by make:

The start is copied into ``build/metal`` only if its final DEF and spare record match the
hashes of release 1.3's release run in ``eco/base.sha256``.

1. ``eco/metal_hold.tcl`` makes the edits and writes a DEF in which every other net is special
   wiring with the shapes that it had.
2. ``eco/metal_route.tcl`` reads that DEF in a session of its own and routes the touched nets
   on M2 to M4. A net that only gains a pin keeps its old wire and gets a branch. The route
   must end with no marker.
3. ``eco/metal.tcl`` copies the new wires, shape by shape, into the start database, and writes
   the final database, DEF, netlist, SDC and SPEF as the flow's final stage does, with the
   timing of the touched paths at SS and FF.
4. ``eco/metal_check.tcl`` compares the result with the start: every cell's master, place and
   orientation, ports, pins and outline, the changed pins against the plan, the changed wires
   against the touched nets, and no shape on V4 or above.

``signoff/rmm_metal.toml`` runs the sign-off command on the result with a [frozen] table
against release 1.3's final database (ports, base layers, clock tree, pins, pin order and
outline, and the wires of V4 to M9) and the new crossing as a synchronizer.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make metal_release``
     - After ``make signoff``: the whole ECO from release 1.3's final database, that is the
       layout, ``metal_mutants``, ``metal_signoff``, ``metal_own_checks`` and ``metal_handoff``
   * - ``make metal_layout``
     - patched copy, synthesis, the four layout steps, GDS and the start's timing report
       (``build/metal``)
   * - ``make metal_bench``
     - lock, design, bench, coverage and mutants of the patched copy
   * - ``make metal_mutants``
     - ``eco/mutant_check.sh``
   * - ``make metal_signoff``
     - the sign-off command on ``signoff/rmm_metal.toml`` (``build/signoff/rmm_metal``)
   * - ``make metal_own_checks``
     - clock schedule at SS and FF, the copy's four-state run and switch check, scan shift,
       layout figures and the spare check with revision 0x21 on the ECO's database
   * - ``make metal_handoff``
     - views, abstract comparison and probe, pin order and clock schedule, collected in
       ``build/metal/handoff``
