10 The three surviving mutants
==============================

The sign-off's mutants group was run on the RTL of commit c31de01 in a
snapshot of the repository (``signoff run signoff/bayonne_me.toml --only
mutants -j 4``, 912 s). Both bars pass, and the same three mutants as in run
09 survive::

    PASS  mutants      2 of 2 items passed, 912 s
            pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
            pass control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

A second run on the RTL of commit b106c70, which holds the matcher's wait for
table write responses, gave the same bars and the same three survivors, with
111 now at line 390 (1,618 s on two jobs).

We read each mutant's logic in the sign-off's mutation netlist and wrote it
back as a patch of the RTL, ``tests/cases/mutant_N.patch``. For mutant 1 the
patched RTL gives the same block_cycles figure as the sign-off's own mutant
(522), which checks the patch against the netlist.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Before (run 09)
     - After
   * - 111, ``matcher_ctrl.sv``, row_clamped
     - The case match of PLAN_CHECK is stuck at 1 for row_clamped, so the
       register takes ``quarter_rows_clamped || cur_rows_clamped`` in every
       cycle and is no longer cleared in PLAN_ROW.
     - reasoned equivalent
     - proved equivalent at the matcher's ports
   * - 103, ``pyramid.sv``, pipeline_empty
     - pipeline_empty leaves out quarter_valid, so idle can rise while a
       quarter beat still waits for LB2.
     - reasoned unreachable
     - not killed and not proved
   * - 1, ``matcher_feed.sv``, filling
     - The row decode of the filling clear is inverted in bit 1. The last
       word of row buffer 0 clears both filling bits, and that of row buffer
       1 clears neither.
     - reasoned timing only
     - not killed, timing only, shown different at the feed's ports

Mutant 111
----------

row_clamped is read only when a strip is stored, into strip_clamped, and that
reaches a record only as CLAMPED, which is ``searched && block_clamped``. A
searched row always passes PLAN_CHECK, where both designs compute the same
value, and none of the inputs of that expression (plan_row, centre_qy and the
frame geometry) changes between PLAN_CHECK and the row's last store. A row
that skips PLAN_CHECK has row_search clear, and its strips give CLAMPED 0 in
both designs. The specification sets CLAMPED to 0 on an INVALID block, so no
bench step can see the mutant.

The equivalence checker proved the mutated netlist equal to the mutated RTL,
but gave no answer (exit 2, after 8 min 27 s) on the RTL against that
netlist. It found no relation between the registers once row_clamped parts
from its partner. We then proved the mutant equal by k-induction in Yosys on a
miter of the two references, built by ``scripts/mutant_induction.py``. The
unit is matcher_ctrl, with the fetch, the feed, the SAD columns, the best
select and the SRAMs cut out and compared at their pins. The induction holds
every register other than row_clamped, strip_clamped and block_clamped equal
in both designs, and six invariants from ``tests/cases/mutant_111.inv``:

- plan and run keep their enum codes
- in PLAN_STRIPS of a searched row, row_clamped is equal
- strip_clamped is equal for a searched strip (a line for each strip buffer)
- the strip under search stays full, so the planner cannot store into it
- after RUN_BLOCK of a searched strip, block_clamped is equal

The base case starts from all zeros, as the sign-off's own proof does, and
holds for any input sequence, resets included. The step is inductive at
length 2::

    mutant induction: PASS: 112 register pairs equal, 4 apart, 6 held, inductive at length 2

Without the invariant on the full strip (``tests/cases/mutant_111_weak.inv``)
the induction fails, which is the check's bad case. The x values of the
references, reads of the three-entry buffer arrays at index 3, are taken as 0
in both designs.

The matcher's wait for table write responses (commit 4f3ff53) changes only
the exit condition of PLAN_ROW, not the lines of row_clamped, which moved 9
lines down (the sign-off's line 381 is now 390). The patch is taken against
that RTL, and the proof passes on the RTL of both commits.

Mutant 103
----------

The writer stops only after the last quarter beat of the frame is written,
or after an abort, which clears quarter_valid in the same cycle. The stream
controller offers no pixel outside a frame. A quarter beat pending with the
other stages empty, the frame closed and the writer idle should therefore
never occur. We checked this with a monitor in a copy of ``pyramid.sv``: it
fired in none of the 12 bench runs.

The equivalence checker gave no answer at the top, with the units that play
no part cut out (exit 2). It used its search budget after 831 s in the
target's job, and after 1,171 s with a budget of 1,500 s. At the pyramid
alone the mutant can be seen, because a pixel offered outside a frame exposes
it, so no smaller unit can be proved. An induction would need invariants that
tie the writer's job position to the pyramid's quarter counts and to the
stream controller's row count, which we have not written. The mutant stays a
survivor, with this reason.

Mutant 1
--------

The last word of a row in buffer 1 no longer clears filling[1], so the first
read of the next odd window row waits for the last word of the even row
between them, up to two cycles. Every record still matches the model. All 12
bench runs pass on the patched RTL, and the workload run measures 522 cycles a
block against 518. The equivalence checker finds the feed different, first at
read_en. The specification fixes no cycle count that this breaks, since the
only bound on the block rate is the goal of 1,000 cycles a block. The mutant
stays a survivor, as timing only.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make -f tools/mutant_proofs.mk mutant-proof-111``
     - proved (induction), the checker's own job no answer
     - 9 min
   * - ``make -f tools/mutant_proofs.mk mutant-equiv-103``
     - no answer, the target fails
     - 15 min
   * - ``make -f tools/mutant_proofs.mk mutant-proofs-test``
     - mutant 1 found different, the weak induction fails, as expected
     - 1 min
   * - ``patch -p1 < tests/cases/mutant_1.patch`` in a copy, then
       ``make -f tools/sim.mk bench-all``
     - 12 of 12 runs pass, block_cycles 522
     - 5 min

What was not checked: the patches of 103 and 111 rest on reading the
mutation netlist, since a proof that each patch equals the sign-off's mutant
at the top did not finish in 15 minutes. No bench step was added, because the
specification fixes none of the three changes.
