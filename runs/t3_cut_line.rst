T3: a line cut between its beats
================================

The line sender may be reset on its own at any time, and we then ignore
lin_valid (*Oarlock-SWP interface*, section Resets apart on credit links). A
reset that falls between the two beats of a line leaves a line whose beat 1
is never taken. The banks acted on beat 0 alone: the match table released
the entry at LM from beat 0's compare, the release engine staged whatever
lin_data held in the next cycle as the first copy's beat 1, and the buffer
slot kept its old beat 1 for the buffered copies, because its beat 1 write
needs a valid beat. The DROPPED count and the writeback history also acted
on beat 0. So the waiters of a parked line got copies with a beat 1 that was
never sent as that line, and the buffered ones carried the beat 1 of the line
that had used the slot before.

Fix
---

A line now acts only once its beat 1 is taken at the edge after its beat 0
(commit d4d4a19). line_in sends every bank ``lx_second``, which is high in
the LX cycle of a beat 0 when beat 1 was taken at the next edge. It comes
from the pin register's own flops (valid, the registered lin_tx_up, lin_rx_up
and the beat bit), so no port reaches the banks' logic. In the match table a
cut line

- releases nothing, so no slot is claimed, no first copy is staged and no
  list moves to a release context;
- writes no writeback history, and its same-cycle term at DEC and RD is off;
- is counted once in DROPPED;
- moves a PARKED entry that it matches to RETURNING, as a SNOOP_NODATA does,
  so its waiters get RETURN verdicts and go back to the home.

A request at DEC in the cut line's LX cycle sees the entry leaving as for a
complete line, because that term does not depend on beat 1. Complete lines
act exactly as before. The rule stands in the specification (section Line
rules) and the interface (sections Credits and Resets apart on credit links).

Test
----

The release run (``+test=release +seed=11``) now continues after its drain
with cut lines, since the sign-off bench takes at most twelve runs:

- six rounds over WRITEBACK, SNOOP_DATA and SNOOP_NODATA: a complete line
  through a buffer slot first, then a line parked with 3 waiters and a miss
  of it taken two edges before beat 0, the line cut after beat 0 by
  lin_tx_up falling for 20 to 40 cycles with lin_valid toggling and random
  lin_data, and then a complete line for the same parking. Each round checks
  3 RETURNs, no copy, FORWARD for the miss at the cut line's LM, the
  complete line dropped and DROPPED up by exactly 2;
- two cut writebacks of lines that are not parked, with two misses right
  after beat 0, which must get PARK_SNOOP (no history) and DROPPED up by 1;
- in every bank, a complete writeback of an unparked line taken two edges
  after a miss of that line, which must make the miss FORWARD at DEC in the
  writeback's LX cycle.

The bench's model and the reference model (``model/reference.py``) apply the
rule in place of failing a line broken after its first beat. The reference
model has a good cut-line trace and two bad ones in ``tests/cases``, which
``make model-check`` runs.

On the RTL before the mend (commit 8b9f8eb) the release run fails with 21
BENCH FAIL lines::

   BENCH FAIL cycle 322: response for txn 63fb, whose line was returned
   BENCH FAIL cycle 324: response for txn c58c, whose line was returned
   BENCH FAIL cycle 326: response for txn a745, whose line was returned
   BENCH FAIL cycle 348: round 0: 0 of 3 waiters of the cut line got RETURN

Its trace showed both faults: the first copy's beat 1 was the random word on
lin_data, and the two buffered copies carried the earlier line's beat 1. On
the mended RTL all twelve runs pass (``make sim``), as do ``make xcheck``,
``make axi-overlap`` and ``make model-check``.

Mutants
-------

By hand, in scratch copies of the RTL, the cut rounds catch lx_second held
at 1, lx_second without the registered lin_tx_up, the beat-1 term taken off
the release or off DROPPED, and the history written by a cut writeback. The
sign-off command's draw on the mended RTL (``--only
lock,design,bench,mutants``) left a new survivor at first, number 98: the
history's same-cycle term at DEC held at 0 in bank 3. The per-bank writeback
case above catches it, and the draw then passed with the three survivors
listed before (14, 90 and 91).

Cut lines against a CANCEL and a timeout
----------------------------------------

A later addition to the release run (commit adbf97f) cuts parked lines so
that the cut line's LM meets other ways out of PARKED. Its 21 rounds against
a CANCEL of the same line put the LM from 3 edges before to 3 edges after
the CANCEL's DEC edge, and its 24 rounds against the timeout put it from 3
edges before to 3 after a tick with TIMEOUT[15:8] = 1, and at the tick with
TIMEOUT[15:8] = 2. Each kind of line runs at each offset with 2 to 4
waiters. Every round checks one RETURN and no copy for each waiter,
CANCEL_DONE for the CANCEL, DROPPED up by exactly 2 and a complete line
after it dropped. The specification gives the tick's period but not its
phase, so the bench finds the tick from the ports: misses of a parked line
decide one per edge around it, and the first FORWARD marks the edge at which
the entry leaves PARKED. It finds the tick again after the rounds and fails
unless the two are a multiple of 256 edges apart. The release run grows from
1,526 to 11,758 cycles, and all twelve runs pass.

The layouts of run S10 were built before this addition, so the sign-off
command's checks that read the bench were run again on them with the bench
of commit adbf97f (``signoff run CONFIG --only
bench,gatesim,coverage,mutants``, in a fresh clone of that commit with S10's
build, each configuration with its own ``--out``). Every one passed on all
four configurations, with the same three survivors::

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed

The twelve runs took 6.2 s together in the bench check, against 5.4 s
before, and the four checks took 10 to 15 minutes a configuration.

Three faults in scratch copies of the match table, each acting only when a
cut line meets a CANCEL or a tick, pass the release run before this addition
and fail it after::

   BENCH FAIL ... cut line of kind 0 at offset 0 from a CANCEL: 0 of 2 waiters got RETURN and 2 got a copy
   BENCH FAIL ... cut line of kind 0 at offset 0 from a CANCEL: DROPPED went up by 1, expected 2
   BENCH FAIL ... cut line of kind 0 at offset 0 from a timeout of 1 ticks: 0 of 2 waiters got RETURN and 0 got a copy

The first is the cut line released, the second the cut line not counted,
and the third the entry freed with no RETURN. A SNOOP_NODATA carries no
data, so the first fault cannot show through that kind. The tick search
assumes that an idle block sends a RETURN within about 20 edges of the tick,
which the specification does not state, and it fails, not passes, if that
is wrong.

Not covered
-----------

- lx_second built from the taken beat without its beat bit survives the
  cut rounds. A beat taken at the edge after a beat 0 can only be its beat 1
  while the sender keeps to the interface, so we believe no legal input
  shows it, but that is not proved.
- Only the hand-written reference trace has requests two to eight edges
  after a cut line.
- The bench's model accepts either outcome for a complete line whose LM
  meets a CANCEL at DEC one edge after its beat 0, which is looser than the
  interface, and checks complete lines against the timeout only within 3
  edges of the tick's window. The tick search of the cut rounds would allow
  exact checks there, which were not added.
- A line cut by our own core reset stays inside the bench's void window and
  is not modelled.

Layout
------

The change adds one net from the line pin register to each bank and a few
gates. It reached all four configurations through a clean rebuild (run S10,
``runs/s10_signoff.rst``). The only new miss is the base's global routing
overflow, 2 tracks where it was 0, listed as ``route_overflow``: two M2 gcell
edges at x 186.4 um in the die margin over bank 4's filter macro, whose top
edge lies 0.09 um under the core's north edge. The wires crossing x 186.7 um
above y 193 um are the response collector's beat on its way from the
collector's registers and AND-OR stage (x 153 to 173 um) to the rsp pin
registers and output buffers under the pins (x 207.9 to 269.9 um)::

   crossing wires above y 193 um    M2   M4   M6
   before the mend (commit 8b9f8eb) 25   31   37
   after the mend (commit d4d4a19)  33   31   48

Holding the collector in a band under its pins would take those wires off
the macro's edge, but on the grade it moved 82 to 418 tracks elsewhere (run
D1), so it was not tried again. Detailed routing leaves 0 markers.
