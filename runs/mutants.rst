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
``group_total``). The top stays at 25 of 30, below the bar, because the five
survivors of its current draw change nothing seen at the ports:

===================================================  ========================================================
Survivor                                             Why no port shows it
===================================================  ========================================================
``lde_line_buf`` ``!flush_busy`` stuck at 1          Acts only with a frame height of 0, which the
                                                     specification leaves undefined (heights 2 to 384)
Strip stage 2 ``bist_addr[7]`` inverted              The same address swap on every command, so March C-
                                                     and the checkerboard give the same result on healthy
                                                     and on faulty memories
``bist_port_launch`` inverted                        Swaps ports A and B for the partitions, and both ports
                                                     run both algorithms
First stage of ``u_tap_bridge.u_copied_sync``        Delays one status snapshot by a cycle on an
without reset                                        asynchronous crossing with no stated latency
``u_conv.operand_split[6]`` stuck at 1               Reloads a head register whose last load before use
                                                     is unchanged
===================================================  ========================================================

The miss stands in ``signoff/pending`` with this figure. Of the control
survivors, ``bist_we_launch`` stuck at 1 and the inverted ``bist_port``
condition in ``lde_mbist_ctrl`` are caught by ``tests/mbist_fault/run.sh``
(each checked on a patched copy: the first misses every partition fault, the
second the last-read fault), which the mutant count does not include because
the sign-off bench runs on fault-free memory models. The partition's two
control survivors are ``u_merge.cin_ready`` stuck at 1, which acts only when
the next frame's west records arrive before this frame's merge ends and has
no test yet, and a readout FIFO write enable stuck at 1, which writes slots
that are overwritten before they are read (the FIFO's assertion now checks
the bound of four that makes this so).
