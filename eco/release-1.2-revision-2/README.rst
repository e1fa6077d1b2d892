Release 1.2, revision 2: the metal-only ECO
===========================================

These files made revision 2 of release 1.2 (LINK_ERRORS at 0x054, ID
version 2) as a metal-only ECO on the routed base of run 18: spare cells of
the base were rewired and only the changed nets routed again (run 19, and
the release run 20). Since release 2.0 revision 2 is part of the RTL and
the bench, so no later layout needs them. No make target, CI job or
sign-off configuration of this tree reads them; they are kept as they were
at the commit at which they run.

- ``rtl.patch`` and ``bench.patch``: revision 2 against release 1.2's RTL
  and bench, applied to a copy of the sources
- ``eco_link_errors.tcl``: the ECO stage on the base's ``6_final.odb``
  (``flow/eco_link_errors.tcl`` there)
- ``eco_design.py``: the design description of the patched copy
  (``scripts/eco_design.py`` there)
- ``bayonne_me_eco1.toml``: the ECO's sign-off configuration
  (``signoff/bayonne_me_eco1.toml`` there)

They run at commit f3c91ef, from a clean checkout next to the locked limits,
where these files stand at the paths given above, ``eco/tb/`` holds the
revision 2 test, and:

- ``make eco-layout`` builds the base, then the ECO on its routed database
  with revision 2's views (build/bayonne_me_eco1)
- ``make eco-mend-test`` runs the ECO's hold and drive checks on bad margins
- ``make signoff SIGNOFF_ARGS=--release`` runs both and the whole sign-off
  of the base and of revision 2, as run 20 did
