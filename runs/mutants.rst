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

The top stays at 25 of 30, below the bar. None of the five survivors of the
current draw changes anything that the specification defines at the ports,
so a test written from it cannot catch them:

===================================================  ========================================================
Survivor                                             Why no port shows it
===================================================  ========================================================
``lde_line_buf`` ``!flush_busy`` stuck at 1          During the flush row the row position holds the frame
                                                     height modulo 512, so the near row is padded wrongly
                                                     only for a height field of 0 (512 rows). The interface
                                                     allows heights of 2 to 384 and leaves other values
                                                     undefined.
Strip stage 2 ``bist_addr[7]`` inverted              Partition 2 takes every command at address a XOR 0x80.
                                                     This is a fixed reordering in which the down order is
                                                     still the reverse of the up order, and the checkerboard
                                                     background depends only on bit 0, so both algorithms
                                                     flag the same static faults in either order.
``bist_port_launch`` inverted                        The partitions run the port B half of the run first and
                                                     the port A half second. Both halves are complete in
                                                     either order, so the final fail bits are the same
                                                     for any static fault.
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
===================================================  ========================================================

A fault in a macro model does not help with the two MBIST survivors either.
``lde_mbist_ctrl`` samples the fail bits once, at the end of the run, so
``MBIST_STATUS`` shows no partial result whose timing would reveal the order
of the commands. Only a time-dependent fault, such as a cell that loses its
value some hundreds of cycles after a write, could tell the two orders apart,
and the specification does not model those. The sign-off bench also runs on
the kit's fault-free models and does not reach inside the design. Sign-off
sets aside a RAM address bit that is inverted at every access, but it did
not recognise this one, whose banks lie inside the kept partition.

We checked the two survivors whose effect is only a matter of timing by
building each one as a patched copy of the RTL and comparing every output of
``lde_top`` but ``scan_out`` (tied low in the RTL), cycle by cycle, with the
unmutated design under the same bench. The tap bridge was compared over the
``tap``, ``resets`` and ``mbist`` runs and over 48 core resets at stepped
phases of the status crossing, each followed by TAP status scans. Half of
the resets came right after an MBIST run, so that they cleared a status with
``done`` set, and half with a TAP MBIST request in flight. The convolution
was compared over the ``virus``, ``lines``, ``stalls`` (seed 1) and
``abort`` runs. No output differed in any of them. The other three survivors
were judged from the RTL and the specification and not simulated.

A core reset in the middle of an MBIST run could not be used as a test. The
reset clears the wrapper's ``BIST_EN`` together with the command enables,
right after an edge at which a command was applied, and this fails the
assertion in ``lde_sram_512x32`` that every enable is low at the edges on
both sides of a change of ``BIST_EN``:

.. code-block:: text

   [4849000] %Error: lde_sram_512x32.sv:72: Assertion failed in lde_top_tb.dut.u_line_buf.u_sram: 'assert' failed.

The specification defines ``rst_n`` alone in mid-traffic, and an MBIST run
is the one kind of traffic that the bench does not reset yet. This stays
open until the wrapper's rule or the reset behaviour of the MBIST path is
settled.

The miss stands in ``signoff/pending`` with this figure. Of the control
survivors, ``bist_we_launch`` stuck at 1 and the inverted ``bist_port``
condition in ``lde_mbist_ctrl`` are caught by ``tests/mbist_fault/run.sh``
(each checked on a patched copy: the first misses every partition fault, the
second the last-read fault), which the mutant count does not include because
the sign-off bench runs on fault-free memory models. The top's other two
control survivors act only in states where nothing depends on the result.
With ``out_load`` of ``u_line_out.u_record_skid`` stuck at 1, the skid's
output register reloads while it is empty. It never stalls, because the
record FIFO holds a whole frame and the next readout waits until the FIFO is
empty. With ``write_pending`` set by an abort, the line buffer writes one
stale word in the cycle after the abort, and row 0 of the next frame
rewrites every word before row 1 reads it. The partition's two control
survivors are ``u_merge.cin_ready`` stuck at 1, which acts only when the
next frame's west records arrive before this frame's merge ends and has no
test yet, and a readout FIFO write enable stuck at 1, which writes slots
that are overwritten before they are read (the FIFO's assertion now checks
the bound of four that makes this so).
