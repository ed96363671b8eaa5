Mutation runs
=============

``signoff run --only lock,design,bench,mutants`` draws 30 mutants over all
modules and 20 more in control logic, and a bench catches a mutant when a
run fails or hangs. The bars are 26 of 30 and 14 of 20.

======  ==========  ==========  ===========  ===============================================
Level   Commit      All         Control      Note
======  ==========  ==========  ===========  ===============================================
vote    093200f     30 of 30    18 of 20     pass
top     093200f     24 of 30    pass         partition modules drawn at the top
top     95c235e     24 of 30    17 of 20     ``lde_vote`` kept whole at the top
top     bdcafba     25 of 30    16 of 20     after the two new bench checks
top     66d2aff     25 of 30    16 of 20     same draw, no survivor reachable from the ports
vote    e93b7c2     error       error        ``mbist_resets`` fails with no mutant on
top     e93b7c2     error       error        ``mbist_resets`` fails with no mutant on
vote    e93b7c2     30 of 30    18 of 20     pass, with the RTL of ``d537806``
top     e93b7c2     28 of 30    19 of 20     pass, with the RTL of ``d537806``
======  ==========  ==========  ===========  ===============================================

At the top, the first draw fell partly inside the partitions, whose
forwarding, collision and stall logic cannot be reached from the top's pins
(a vote comes at most every four cycles and no partition stream stalls).
The partition's own run catches those mutants, so ``signoff/lde_top.toml``
keeps ``lde_vote`` whole at the top, with that reason.

Two survivors of the second top draw got better tests: the resets run now
pulses ``rst_n`` between the two beats of a write (``lde_axil``'s
``aw_lost``), and the lines run adds a frame with zero shifts, so that low
bits of the convolution sums reach the records (``lde_conv``'s
``group_total``).

The benches of commit ``e93b7c2`` add the BIST pin monitor, the
``mbist_resets`` runs and the ``height_zero`` run. On the RTL of that commit
the mutant check does not run, at either level: sign-off needs every run to
pass with no mutant on, and ``mbist_resets`` fails there (see Craton-LDE
verification, BIST pins). The last two rows come from a scratch copy of the
project with ``rtl/`` taken from commit ``d537806``, whose ``lde_mbist_if``
lets ``BIST_EN`` fall one edge after a core reset. With it every run passes,
the partition keeps its 30 of 30 and 18 of 20, and the top reaches 28 of
30 and 19 of 20 on the same draw as before.

The new checks catch three survivors of the earlier top draw and two of its
control survivors. Each was also built as a patched copy of the RTL and
seen to fail the run named:

===================================================  ========================================================
Mutant                                               Caught by
===================================================  ========================================================
``lde_line_buf`` ``!flush_busy`` stuck at 1          ``height_zero``: record 0 reads ``02020006`` for
                                                     ``02040006`` and ``VOTE_COUNT`` 532 for 540, because
                                                     the near row of line 511 is padded. The ``lines`` run
                                                     still passes with it.
Strip stage 2 ``bist_addr[7]`` inverted              ``mbist``: the BIST pin monitor of each bank of
                                                     partition 2 sees command 0 at address 128
``bist_port_launch`` inverted                        ``mbist``: every bank sees command 0 on port B
``bist_we_launch`` stuck at 1 (control)              ``mbist``: every bank sees command 512, a read, as a
                                                     write
``bist_port``'s ``phase == RUN`` inverted (control)  ``mbist``: the port B half reaches port A
===================================================  ========================================================

In the sign-off run the first is caught by ``height_zero`` and the other
four by ``tap``, the first run of the draw order that starts an MBIST run.
The control mutant that lets an abort set ``write_pending`` in
``lde_line_buf`` is caught by ``tap`` as well. The BIST pin monitor sees
the line buffer's functional write enable high at the edge where
``BIST_EN`` falls. It was not built as a patched copy. A height field of 0 is now defined as 512 lines (Craton-LDE interface,
``FRAME_SIZE``), so the first is a real miss and not an undefined case.

Two survivors of the draw over all modules and one control survivor are
left, none of which changes anything that the specification defines at the
ports:

===================================================  ========================================================
Survivor                                             Why no port shows it
===================================================  ========================================================
First stage of ``u_tap_bridge.u_copied_sync``        After a core reset with ``status_copied`` high, the
without reset                                        status toggle stays high for one cycle instead of two
                                                     and the second snapshot is taken a cycle earlier. Both
                                                     snapshots hold the reset values, and the crossing then
                                                     runs on as before. The specification states no latency
                                                     for the status crossing.
``u_conv.operand_split[6]`` stuck at 1               Lane 6 then loads its head register on every step
                                                     instead of once per period, but the last load before
                                                     the channel totals are taken is the same. The mutant
                                                     is equivalent in every reachable state. Sign-off's
                                                     proof cuts out instances, and the head register is
                                                     inside one.
``u_line_out.u_record_skid.out_load`` stuck at 1     The skid's output register reloads while it is empty.
(control)                                            It never stalls, because the record FIFO holds a whole
                                                     frame and the next readout waits until the FIFO is
                                                     empty.
===================================================  ========================================================

The tap bridge and the convolution survivors were built as patched copies
of the RTL and every output of ``lde_top`` but ``scan_out`` (tied low in
the RTL) was compared, cycle by cycle, with the unmutated design under the
same bench. The tap bridge was compared over the ``tap``, ``resets`` and
``mbist`` runs and over 48 core resets at stepped phases of the status
crossing, each followed by TAP status scans. Half of the resets came right
after an MBIST run, so that they cleared a status with ``done`` set, and
half with a TAP MBIST request in flight. The convolution was compared over
the ``virus``, ``lines``, ``stalls`` (seed 1) and ``abort`` runs. No output
differed in any of them. These comparisons were made on the RTL of commit
``66d2aff`` and were not repeated.

The partition's two control survivors are ``u_merge.cin_ready`` stuck at 1,
which acts only when the next frame's west records arrive before this
frame's merge ends and has no test yet, and a readout FIFO write enable
stuck at 1, which writes slots that are overwritten before they are read
(the FIFO's assertion checks the bound of four that makes this so).
