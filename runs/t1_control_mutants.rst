T1: tests for the control-logic survivors
=========================================

Runs S5 and S6 left three survivors among the 20 mutants that the sign-off
command draws in control logic, besides survivor 14 (a clock inverted at a
release-context tail gate, argued in ``release_tail_check`` and left as it
is). This run asked of each what it changes at the ports, wrote a test where
the interface fixes that, and stated the behavior as free where it does not.
Neither the RTL nor the draw changed.

=======  ==============================================  ==============================================
Mutant   Change                                          Outcome
=======  ==============================================  ==============================================
90       match_table.sv:291, bank 0's reset stuck at 0   survivor: shows only after a core reset
         in the toggle enable of entry 21's generation   shorter than the specified minimum
91       ctrl_regs.sv:175, ``read_done`` stuck at 0 in   survivor: when axi_arready rises again is
         the logic of ``axi_arready``                    free in the interface
106      release_engine.sv:414, bank 1's                 caught by the new run test=axi, seed=12
         ``line_onehot[21]`` stuck at 1                  (credit stall)
=======  ==============================================  ==============================================

How the bench takes new tests
-----------------------------

The bench file ``tb/oarlock_tb.sv`` is locked. A first version bound the new
checker and stimulus modules into it, and the sign-off command's design check
failed on that (``fail bench/inside: 2 places where the bench reaches inside
the design: tb/port_checks.sv:130 bind oarlock_tb, tb/slot_stall.sv:102 bind
oarlock_tb``): it counts every bind as reaching into the design. The bench
top is now ``oarlock_bench`` (``tb/oarlock_bench.sv``), which holds
``oarlock_tb`` unchanged and, beside it, ``port_checks`` (``tb/port_checks.sv``,
port signals only, every run) and ``directed_cases``
(``tb/directed_cases.sv``). The directed cases call the bench's own tasks, so
the bench's model checks every verdict and copy that they cause. They run as
a twelfth run, ``+test=axi +seed=12 +stall_bank=1 +reset_bank=0
+reset_entry=21``, because the axi run leaves the core ports idle after its setup until about
edge 630 while it works the registers, and the directed cases fit in that
window (edges 44 to about 500). The design check passed with this
arrangement, and ``signoff lock`` still passes.

Mutant 106
----------

Bit 21 of bank 1's line select held at 1 makes every line released in bank 1
also write release context 21, keeps a waiting slot 21 out of the
round-robin, and, when a line cannot claim the first-copy register, points
the next buffered copy at slot ``line_slot | 21``. The bench never had more
than a few lines in release in bank 1, and its two-lines-at-zero-credits case
runs in bank 2. The credit stall parks all 24 entries of bank 1 with two
waiters each, withholds response credits while a five-waiter line in bank 2
uses up the 8 granted, then releases the 24 lines, checks that all of them
are held in release at once (24 slots), and returns the credits. Every copy
must then arrive with its line's data, in order, within 1,000 cycles.

On a scratch copy with the mutant applied by hand (a bank index parameter
added to reach bank 1 alone), the run fails and the design passes::

   BENCH FAIL cycle 254: response data for txn 6c76 is not its line's data
   BENCH FAIL cycle 260: second outcome 1 for txn 6c76 (first was 1)
   BENCH FAIL cycle 1241: credit stall: 2 waiters without a copy after 1000 cycles

The design passed the run from zeros and from random contents. The credit
stall alone, in its first (bound) form, also passed on the design with seeds
12, 13, 14, 21 and 33 and with the stall in each of the five banks, and
failed on the mutant with every seed.

Mutant 90
---------

The generation's reset write stays, and only the toggle of entry 21 loses its
``!rst`` term. The mutant therefore differs from the design only at an edge
where bank 0's reset is high and a request allocates entry 21, which can
happen only at the first edge of the bank's reset (the request pipeline is
cleared there), and the next reset edge clears the generation again. Every
core reset of at least the specified 32 cycles gives the bank many reset
edges, so the mutant shows at the ports only after a reset shorter than the
minimum, which the interface leaves open. It stays a survivor for that
reason.

We first applied it by hand as "generation never reset in bank 0", which it
is not. That version failed test=reset_core and test=reset_mixed on the new
generation check of ``port_checks``::

   BENCH FAIL oarlock_tb.u_port_checks.fail at 227000: PARK_SNOOP of entry 0 in bank 0 carries generation 0, expected 1

Applied as drawn, the mutant passed all twelve runs. The directed case for
it takes a new line into bank 0 at the edge before core_rst_n falls, with
entries 0 to 20 parked, so the line allocates entry 21 at the first edge of
the bank's reset (a debug print in the scratch copy showed ``rst 1 ...
alloc 200000`` at that edge), and then parks every entry again after the
reset, where the port checks hold each first generation to 1. The design and
the mutant both pass it. With the reset cut to one cycle on scratch copies
(outside the interface), the design still passed and the mutant failed::

   BENCH FAIL oarlock_bench.u_port_checks.fail at 421000: PARK_SNOOP of entry 21 in bank 0 carries generation 0, expected 1

The interface now says that every entry's generation is 0 after a core
reset, that the first PARK_SNOOP of each entry then carries 1, that this
holds for resets of at least the minimum length even with an allocation at
the reset's first edge, and that a shorter reset leaves the generations
unspecified. The RTL already behaves so, and the requirements allow it.

Mutant 91
---------

With ``read_done`` held at 0, axi_arready rises one control cycle after the
edge that raises axi_rvalid instead of at that edge. Nothing else changes,
and the interface did not fix that cycle, so it is now said plainly in its
section Registers: after an address or data transfer a ready stays low at
least until the edge that raises the matching response valid, and when it
rises again is free. The same paragraph states what the RTL does beyond
that, also new in the interface: the next address can be taken while the
response before it waits for its ready, and the next access is carried out
no earlier than the edge that transfers that response.

``port_checks`` tests what is fixed in every run: no address or data transfer
before the access ahead of it has raised its response, and every AXI ready
high within 8 control cycles of a control reset. The mutant passes these, as
it should. A scratch slave that raised axi_arready one cycle after each
address transfer, whatever the read response, also passed every run,
because the bench's master leaves a cycle between accesses and never presents
an address while a response waits. With axi_bready and axi_rready toggled at
random through the axi run's back-to-back accesses (a scratch change of the
bench's ready agents), the unchanged design failed the bench's own rule::

   BENCH FAIL cycle 361: write data taken while an earlier write had no response
   BENCH FAIL cycle 443: read address taken while an earlier read had no response

That rule of the locked bench is stricter than the interface and than the
RTL; no run provokes it. ``port_checks`` reported nothing in that run.

Sign-off
--------

``signoff run signoff/oarlock.toml --only lock,design,bench,mutants`` on the
working tree with these files (out folder outside the repository, 6 minutes)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 23 s
   PASS  bench        16 of 16 items passed, 60 s
   PASS  mutants      2 of 2 items passed, 263 s
           note: survivor 14 (all): rtl/clock_gate.sv:9: ... inverted at pin CLK of u_bank[4].u_tile.u_release.g_context[5].u_tail_gate.u_icg
           note: survivor 90 (control): rtl/match_table.sv:291: u_bank[0].u_tile.u_filter.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_bank[0].u_tile.u_table.generation
           note: survivor 91 (control): rtl/ctrl_regs.sv:175: u_ctrl_regs.read_done stuck at 0 in '~read_done', in the logic of u_ctrl_regs.axi_arready

``mutants/mutants.csv`` gives 106 as caught by
``test=axi,seed=12,stall_bank=1,reset_bank=0,reset_entry=21`` (its run from
all ones failed with the three lines above) and 90 and 91 as survivors.

===========================  ========  ========
Mutants caught               S6        T1
===========================  ========  ========
over all modules (bar 26)    29 of 30  29 of 30
in control logic (bar 14)    17 of 20  18 of 20
===========================  ========  ========

The twelve runs took 2.8 s together in the bench check (limit 40 s).

What was run and what was not
-----------------------------

``make bench`` passed its twelve runs from random register contents, and
``make xcheck`` passed the four-state test, both with the new bench top. The
twelfth run also passed once in the four-state simulator. The gate-level runs
of the new run (the gatesim check), coverage and the layout flow were not
run, and the RTL did not change. The scratch copies with the mutants lie
outside the repository and are not committed.
