..
   ============================================================================
   r30_r31_window_closure.rst: window ECO causes found and fixed
   ============================================================================

###########################################################
r30 to r32: closing the window ECO on release 1.1's layout
###########################################################

Release 1.2's ECO ended open (runs r27 and r29). These runs trace its causes
and try the reworked ECO stage, with the base rebuilt from an empty build
folder on commit d31c55d at 8 threads (20:52 to 21:47 UTC, 55 min on this
machine against 1 h 34 min in run r29). Its base sign-off, ``signoff run
signoff/ewc.toml -j 4`` on that build without ``--record``, ended:

::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ewc: 30 passed; not applicable: frozen, rebuilt, levels, faults

so the base repeats run r23 (setup +0.068334 ns, hold +0.097291 ns, 89.931
mW) within the record check's bounds.

1 Run r30: the broken chain of release 1.2
==========================================

Run r30 is release 1.2's ECO (commit 6e5f357) run again on that base, patch
stage and first frozen round, in a clone of its own at 8 threads. On the
first round's database the tracer of release 1.2 stops where runs r27 and
r29 stopped::

   FAIL chain 0: 680 flip-flops traced, 747 reported, in another order
   chain 0: length 680, 268 bits checked at scan_out, 168 wrong
   SCAN CHECK FAIL

The reworked tracer, which follows any chain of buffers, inverters and delay
cells, traces every chain of the same database and the flush passes::

   5408 flip-flops on chains, 5408 scan flip-flops, 0 others
   chain 0: length 747, 201 bits checked at scan_out, 0 wrong
   SCAN CHECK PASS

The shift path from ``u_engines.g_engine[0].u_engine.tap_lower_rise_q[10]``
to the new register ``u_pairing.column_last[6]`` runs through nine
repeaters, eight ``sg13g2_buf_1`` hold cells and one ``sg13g2_buf_8``
(``hold20573``, ``hold20523``, ``hold20574``, ``hold20445``, ``hold20524``,
``wire20208``, ``hold20525``, ``hold20446``, ``hold20526``). The old tracer
followed eight. The chain was whole, and the miss was the check's. The hold
repair of the rounds bans delay cells, so it stacks ``sg13g2_buf_1`` cells
where a new flop's leaf is late against its chain neighbour's. The reworked
stage gives each new flop a scan input buffer of its own.

2 Run r31: the reworked ECO stage
=================================

Run r31 is the ECO stage of commit 3368b0d on that base: ``make
eco-window-rounds`` (patch stage and two frozen rounds), then ``make
eco-window-size window-finish``, at 8 threads, from 23:19 to R31_END.
Three earlier starts of the patch stage on the same day stopped in the
stage and are not runs of their own. Their causes shaped the stage:

- Resized start cells overlapped their locked neighbours (``DPL-0005``
  overlap check, 12 cells). A widened cell is now kept only where it fits
  its row, outside the macro halos, with no start cell or locked new cell
  beside it.
- Design repair in the rounds widened new registers that drive long nets,
  and the widened masters did not fit and were reverted, so 1.5 ns of slew
  stayed. Holding the new cells with ``dont_touch`` stopped the resizer on
  their pins (``ODB-1211``, ``RSZ-3006``), so the new registers and buffers
  instead keep free sites on their right at legalization.
- Hold repair stopped on a new flop's scan input hung on a start flop's
  output (``RSZ-3009``, no loads to buffer). Each new flop now takes its scan
  input through a buffer of its own, and a stop is retried once.

R31_BODY

3 Open
======

R31_OPEN
