S6: release 1.1, rebuilt with its release runs
==============================================

Run S6 repeats run S5 at the same commit, bb379aa, on a new machine: the
machine of run S5 was shut down while the ECO revision's ``--release`` run
was in its last checks, and its build and logs were lost with it (see
``s5_release.rst``). S6 is ``make signoff`` in a fresh clone of bb379aa with
an empty build folder, on 15 cores, in a folder beside the locked limits,
followed by ``signoff run --release`` on both configurations on that build,
each with its own ``--out``.

Times (UTC, 2026-12-24):

- ``make signoff``: 10:29 to 11:53, exit 0, 84 minutes. Synthesis to the
  ECO revision's GDS took 10:29 to 10:33; the base's sign-off run ended at
  11:16 and the ECO revision's at 11:53.
- ``signoff run signoff/oarlock.toml --release -j 2``: 12:20 to 13:53,
  exit 0.
- ``signoff run signoff/oarlock_eco.toml --release -j 3``: 12:20 to 13:27,
  exit 0, side by side with the base's.

The router's stage figures (``runs.txt`` of the build) equal S5's, and S4's,
to the last digit::

   stage place wns 19.8 tns 0 hold 5.4 area 34835 cells 109733 routable 1
   stage cts wns 8.5 tns 0 hold 10.1 area 35733 cells 117043
   stage groute wns 6.9 tns 0 hold 10.0 area 35733 cells 117043 overflow 0
   stage route wns 10.3 tns 0 hold 9.4 area 35733 cells 117043 drc 0 check_drc 0 opens 0 antennas 0
   stage eco wns 16.2 tns 0 hold 9.4 area 35742 cells 117133 drc 0 check_drc 0 antennas 0 touched 374

Sign-off
--------

::

   SIGNOFF PASS oarlock: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS oarlock_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS oarlock: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults        (--release)
   SIGNOFF PASS oarlock_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults            (--release)

The first two are ``make signoff``'s runs with ``--record``; the lock check
compared the locked limits and passed in each. The ``--release`` runs add
the record check (21 items in the base, 22 in the revision) and passed every
other check as before. ``runs/signoff.csv`` is unchanged by the rebuild.

The sign-off figures equal S5's: setup +24.4 ps (ECO +29.3 ps), hold
+9.1 ps, clock skew 34.3 ps (34.0 ps), port skew 14.7 ps (14.6 ps), power on
the workload 148.94 mW (149.05 mW), 117,018 placed cells (117,108), 374
cells touched by the ECO. Our own checks passed on both layouts, with the
clock figures of S5 on extracted wires (core_clk at SS 324.2 ps max and
300.8 ps mean, skew 39.9 ps; at FF skew 34.2 ps; ECO within 1 ps), the
hand-off SDC check passing in both modes at both corners for both
revisions, and ``make added-cells`` giving S5's table cell for cell.

Mutants at the release runs
---------------------------

The mutants check passed (2 of 2 items) and printed its survivors. Besides
the clock inverted at a release-context tail gate (survivor 14, drawn over
all modules, argued in the bench check ``release_tail_check``), three of the
20 mutants in control logic survive (the README's table has given 17 of 20
since the first full bench; which three was not compared with earlier runs):

- 90: in ``rtl/match_table.sv`` line 291, bank 0's filter reset stuck at 0
  as the condition of the reset of ``u_table.generation``;
- 91: in ``rtl/ctrl_regs.sv`` line 175, ``read_done`` stuck at 0 in the
  logic of ``axi_arready``;
- 106: in ``rtl/release_engine.sv`` line 414, bank 1's ``line_onehot[21]``
  stuck at 1.

No better test was written for them in this run; they are listed as a
weakness in the README.

The revision's own port budgets: a fourth attempt
-------------------------------------------------

The sign-off command is still version 1.6d. A fourth arrangement of the
configuration was tried on S6's build: the revision's entries (func; input
and output 0.476 ns on the line ports, 0.495 ns on the response ports),
naming each of the 324 ``lin_`` and 324 ``rsp_`` ports by its own name
in place of the patterns ``lin_*`` and ``rsp_*``, in a file listed first in
the include, with the ECO SDC copied at 0.450 and 0.480 ns.
``signoff validate`` accepted it, and
``signoff run ... --only sdc -v`` (11:27, 2,493 s) printed::

   pass unmatched: 0 tighter limits bind nothing (optional = true where only some variants have it)
   pass input_delay/func: holds at 3 corners
   pass output_delay/func: holds at 3 corners
   PASS  sdc          21 of 21 items passed, 2493 s

The entries matched ports, since an entry that matches nothing fails, and
the SDC below them still passed. The row ``eco_port_budgets`` stays in
``signoff/pending`` with this attempt. The same configuration with the
revision's own SDC (476 and 495 ps) was not run this time: with the copy
below the budgets passing, its result could not change the row. The probe
files were written outside the repository and are not committed.

What was not run
----------------

- CI (``.ci/run``) was rehearsed in a fresh clone with an empty HOME on
  commit 0c61707, which records this attempt, not on bb379aa itself; the
  commits between change documents and the pending row's reason only. It
  passed in 13 minutes (14:03 to 14:16), exit 0.
- No layout or script changed, so the pictures were not made again.
