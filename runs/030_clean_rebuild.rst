Run 030: make signoff from a clean checkout of commit 56faa6d
=============================================================

This run is one ``make signoff`` in a fresh clone of commit 56faa6d (the
flow of runs 027 and 028), with an empty build folder, at the flow's own
thread counts (4 up to the clock tree, 8 for routing, 8 for ``signoff``). It
shared the machine with run 029's stages for most of its 2 hours 51 minutes.

Result
------

::

    SIGNOFF PASS oam_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    == signoff step passed: signoff-oam_group (3058 s)
    == signoff step FAILED: checks-oam_group (164 s)
    == signoff step passed: scan-oam_group (64 s)
    SIGNOFF PASS oam_egress: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    == signoff step passed: signoff-oam_egress (4713 s)
    == signoff step FAILED: checks-oam_egress (1498 s)
    == signoff step passed: scan-oam_egress (310 s)
    == signoff step passed: reset-x (3 s)
    signoff: 5 passed, 2 failed

Both levels rebuilt from the committed files equal the stage-by-stage builds
of runs 027 and 028: the final netlists (``6_final.v``) and DEF files of the
partition and of the top are byte for byte the same (the GDS files differ in
their time stamps). The top's ``signoff`` judged its record check against
``runs/signoff.csv`` (run 028's figures) and passed it, with setup +5.6 ps,
hold +6.9 ps and 463.62 mW.

The two failed steps are the project's checks that run 028 already missed:
the partition's clock insertion (207.8 ps against its 190 ps tree budget) and
the top's flat timing (setup -12.2 ps on ``rpt_out_ready``). Each step
stopped at its first failed check: the partition's clock slew passed before
its clock insertion failed, and its layout and latency checks did not run;
the top's flat timing was its first check, and its clock slew, clock
insertion, layout, latency, view and abstract checks did not run here. The step runner has since passed ``-k`` to make (commit
c05895b), so that a failed check no longer leaves the others of its step
unrun.
