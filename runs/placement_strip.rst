Strip launch register at the top (run P4)
=========================================

In run P3 the top's worst path ran from the MBIST controller's
``mbist_running`` through the configuration select logic to the strip
register over the fourth partition::

  mbist_running$_DFFE_PN0P_ -> g_part[3].u_stage.cfg_sel_in$_DFF_PN0_   -0.591 (VIOLATED)
  ... 5.93 ns of logic in the west zone, then 1.11 + 0.57 + 0.54 ns of wire

The source register of ``cfg_sel`` had been placed next to its load 5.8 mm
east, so the whole wire landed on the path of the select logic. We added a
launch register in the west zone for every signal of the strip (the
configuration bus, ``rd_start`` and the MBIST commands). The select logic
now ends in the west zone and the wire has a cycle of its own. Partition
reads wait one cycle longer (``READ_WAIT`` 6), and the MBIST controller's
settle time still covers the farthest bank's result with three cycles to
spare; ``tests/mbist_fault`` checks that the last read of the farthest bank
is seen.

=====  ==========  ========  ========  =================================================
Run    Commit      WNS (ns)  TNS (ns)  Worst path
=====  ==========  ========  ========  =================================================
P3     95c235e     -0.59     -0.81     ``mbist_running`` to the stage over partition 3
P4     bdcafba     -0.28     -0.72     ``scan_en`` into ``g_part[2].u_vote``
=====  ==========  ========  ========  =================================================

The worst path of P4 exists only in the flow's own SDC, which leaves
``scan_en`` free so that shift paths get repaired; every sign-off mode holds
``scan_en`` constant. The worst path of a sign-off mode in P4 is
``mbist_running`` to ``u_vote_gen.credits[3]`` at -0.20 ns. Both benches
pass on the RTL of P4 (``signoff run --only design,bench``).
