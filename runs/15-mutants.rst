15 Mutants of release 1.1
=========================

Release 1.1 changed the RTL for clock gating alone (last RTL commit 66d8a62).
The SRAM wrappers clock their macro through the clock_gate wrapper, and the
AXI master gates each write buffer entry and burst queue slot. The sign-off's
mutants group ran on that RTL with the checks it needs::

    signoff run signoff/bayonne_me.toml --only lock,design,bench,coverage,mutants -j 6

Both bars pass. The item lines come from the run's ``report.json``::

    PASS  mutants      2 of 2 items passed, 568 s
            all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
            control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
            note: survivors were not tried for equivalence: the design has a loop or a cell that the prover cannot model

The sign-off's own proof did not run this time. Its Yosys step leaves the
AXI master's write buffer and burst queue (``buffer``, ``queue_addr``,
``queue_id``, ``queue_len``) as memory cells, because each entry now has its
own gated write clock::

    Not mapping memory \u_axi_master.buffer in module \proof (write clock 1 is incompatible with other clocks).
    Line 310286: Cannot find the model for subcircuit $mem_v2.

In release 1.0 the same step proved 2 control mutants equivalent. As a
result, every mutant that the sign-off cannot catch now counts as a survivor,
and mutants 100 and 101 below are among them.

Survivors
---------

The control draw has moved since release 1.0. Its pyramid mutant is the same
change at line 604 (it was at line 601), and it is now numbered 104, not 103.
The row_clamped mutant of release 1.0 (111) is no longer drawn: none of the 50
rows of ``mutants.csv`` is in the logic of row_clamped. Its proof target
stays, and it still passes on the new RTL.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Reason
     - Status
   * - 1, ``matcher_feed.sv:272``, filling
     - The row decode of the filling clear is inverted in bit 1.
     - Timing only, 522 cycles a block against 518 (run 10).
     - survivor, timing only
   * - 104 (103 in run 10), ``pyramid.sv:604``, pipeline_empty
     - pipeline_empty leaves out quarter_valid.
     - Unreachable as long as the stream controller offers no pixel outside a
       frame (run 10).
     - survivor, not proved
   * - 100, ``traj_tracker.sv:343``, seek_high of u_gyro
     - The case match of ISSUE and COMPARE is stuck at 1 for seek_high.
     - Same next value of seek_high in every state.
     - proved equivalent
   * - 101, ``matcher_ctrl.sv:65``, pyr_rows
     - The frame-start clear of ``pyr_rows[frame.buffer]`` is also
       enabled during reset.
     - The reset writes 0 to every entry in the same cycle.
     - proved equivalent

We wrote mutants 100 and 101 back as patches of the RTL
(``tests/cases/mutant_100.patch``, ``tests/cases/mutant_101.patch``) from
the sign-off's mutation netlist. The patch of 104 is the patch of 103 with
its line numbers brought up to date (``tests/cases/mutant_104.patch``). In
``tools/mutant_proofs.mk`` the unit and target of 103 are renamed to 104
(``mutant-equiv-104``), and its job files to ``104_*.yaml``.

Mutant 100
----------

In the netlist the mutant forces the select of seek_high's case mux::

    assign _08105_ = _07265_ | _08161_[100];
    assign _07263_ = _08105_ ? _08173_ : _04568_;

``_07265_`` is the match of ISSUE (6) or COMPARE (7), ``_08173_`` is
high_next and ``_04568_`` is seek_high. The patch therefore loads
``seek_high <= high_next`` in every cycle of the tracker's last branch,
instead of in ISSUE and COMPARE alone. high_next is seek_high itself in every
state but COMPARE, and in COMPARE both designs load it, so seek_high takes the
same value in every cycle. No input sequence can make an output differ, and no
bench step can be written for it.

Mutant 101
----------

The mutated bit is the reset value of the enable of the frame-start write
port, ``pyr_rows[frame.buffer] <= 8'd0``::

    assign _08106_ = 1'h0 ^ _08161_[101];
    assign _06563_ = _04420_ ? _08106_ : _04454_;

``_04420_`` is rst and ``_04454_`` is frame_start. During reset the mutant
writes 0 into the entry that frame.buffer selects, while the reset writes 0
into all three entries in the same cycle. A frame.buffer of 3 addresses no
entry. pyr_rows holds the same value in every cycle, so this mutant cannot be
seen either.

Proofs
------

Both are proved by the equivalence checker through
``tools/mutant_proofs.mk``, with traj_tracker (FIELDS 3, as u_gyro) and
matcher_ctrl as units. The checker assumes a start from reset, so we also ran
the k-induction script on the same references with an invariant file that
holds every register equal and nothing else. It holds from a start of zeros,
under any inputs, at length 1::

    mutant 100, rtl job: exit 0   Verdict: EQUIVALENT (exit 0)
    mutant 101, rtl job: exit 0   Verdict: EQUIVALENT (exit 0)
    mutant induction: PASS: 42 register pairs equal, 0 apart, 0 held, inductive at length 1
    mutant induction: PASS: 116 register pairs equal, 0 apart, 0 held, inductive at length 1

The bad case of the targets is unchanged: ``mutant-proofs-test`` must find
mutant 1 different and the weak induction of 111 must fail. It was rerun on
the release 1.1 RTL.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make -f tools/mutant_proofs.mk mutant-proof-100``
     - proved equivalent, both jobs exit 0
     - 4 s
   * - ``make -f tools/mutant_proofs.mk mutant-proof-101``
     - proved equivalent, both jobs exit 0
     - 7 s
   * - ``scripts/mutant_induction.py`` on the references of 100 and 101,
       with no register apart
     - inductive at length 1 for both
     - under 1 min
   * - ``make -f tools/mutant_proofs.mk mutant-proof-111``
     - the checker no answer (exit 2), the induction passes, 112 register pairs equal, inductive at length 2
     - 6 min
   * - ``make -f tools/mutant_proofs.mk mutant-proofs-test``
     - mutant 1 found different (exit 1), the weak induction of 111 fails, as expected
     - 28 s

What was not run: ``mutant-equiv-104``, which gave no answer in run 10 and
whose unit has only gained clock gates since, and the bench on the patched
RTL of 100 and 101, since the sign-off already ran it with both mutants on.
No bench step was added, because neither mutant can change an output. The
patches rest on reading the mutation netlist, and no proof ties them to the
sign-off's mutants at the top. The surviving mutants stay in the sign-off's
counts until its own proof can read the gated AXI memories again.

AXI entries as registers
------------------------

The AXI master now keeps each buffer entry and queue slot in a register of
its own generate block and reads them through an assigned array (commit
670ff18), so no array is written on more than one clock. The same
sign-off command on that RTL proved both new mutants itself::

    PASS  mutants      2 of 2 items passed, 674 s
            all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
            control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
            note: survivor 1 (all): rtl/matcher_feed.sv:272: bit 1 of 'filling[word_row] <= 1'b0' inverted, ...
            note: survivor 104 (control): rtl/pyramid.sv:604: u_pyramid.quarter_valid stuck at 0 in '~quarter_valid', ...

The survivors are those of release 1.0, under the numbers 1 and 104. The
project's proofs of 100 and 101 stay as a second proof, and the release run
repeats the sign-off's.
