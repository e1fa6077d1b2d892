32 Release 2.2: the compact sign-off with --record
==================================================

Run 32 is the whole sign-off of the compact layout of run 30 with
``signoff/bayonne_me_compact.toml`` (its own locked limits and the common
part), ``make OUTLINE=compact signoff-outline SIGNOFF_ARGS=--record
THREADS=12``, in 33 min 19 s. It wrote the derivative's 17 figures to
runs/signoff.csv and failed one check::

    FAIL  rtl          5 of 6 items passed, 1964 s
        fail registers: 4 of 14015 registers' next states differ from the RTL: u_matcher_ctrl.g_column[0].u_sad_column.out_sad[10], ...out_sad[11], ...out_sad[12], ...out_sad[13]
        note: 1 registers of the final netlist have no partner: u_matcher_ctrl.g_column[0].u_sad_column.stage_b[3][10]
    SIGNOFF FAIL bayonne_me_compact (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, levels, faults, record

Every other check passed, equiv among them: the final netlist equals the
synthesized one register by register, and the synthesized netlist is the
base's, whose rtl check passes. The rtl check pairs registers by name with
the RTL, where it calls this one stage_b[10]. In the base's layout it left
that register undecided and proved what it feeds; in this one, where repair
rebuilt the logic in front of stage_b[3][10] (a setup endpoint at +16.2 ps),
it left it unpaired, so the four upper bits of out_sad, the sum it feeds,
read as different. The placed netlist is proved equal to the RTL (run 30).
The configuration now lists that register under [[retimed]] with the reason,
and the rtl check alone passed (878 s)::

    PASS  rtl          7 of 7 items passed, 878 s
        note: behind [[retimed]], and never changed in the random cycles: u_matcher_ctrl.g_column[0].u_sad_column.out_sad[13]
        note: not a full proof: 422 of 43794 compare points rest on 20000 random cycles

out_sad[13] never changed in the random runs, so it rests on the equivalence
proofs alone.

Correction (run 37): repair did not rebuild that logic. Its fan-in cone in
the final netlist differs from synthesis only by three swaps of like pins.
The check reads every unpacked register array of the SAD column as one flat
vector and pairs none of those flops by name, so all of them rest on its
seeded search by behaviour, which lost this one pair in the compact netlist.
Release 2.3 packs those arrays, and the [[retimed]] entry is gone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, release 2.1 (run 26)
     - Compact (run 32)
   * - Die, core (um)
     - 245.592 x 164.430, 243.432 x 162.270
     - 215.460 x 143.640, 213.300 x 141.480
   * - Die area
     - 40,382.7 um2
     - 30,948.7 um2
   * - Setup at SS, TT, FF (func)
     - +28.0, +135.8, +182.1 ps
     - +21.1, +139.5, +186.0 ps
   * - Setup at SS (shift)
     - +5,077 ps
     - +5,060 ps
   * - Hold at SS, TT, FF (func and shift)
     - +24.4, +14.8, +7.2 ps
     - +19.5, +10.4, +6.5 ps
   * - Power, logic power
     - 33.44, 14.27 mW
     - 33.58, 14.41 mW
   * - Static IR drop
     - 0.73% (5.1 mV)
     - 0.43% (3.0 mV)
   * - Final cells, cell area, utilization
     - 64,452, 10,529 um2, 57.1%
     - 64,669, 10,452 um2, 74.3%
   * - Wire length, vias
     - 440,444 um, 596,193
     - 415,783 um, 609,978

The plan expected the static drop to rise to about 1.1% with the same power
in less area (R60); it fell to 0.43%. The M7 straps that feed the grid are
13% shorter, and the drop's distribution was not analysed further.

Not run: nothing beyond the whole sign-off; the release run (run 33)
repeats it with the release bars on both outlines.
