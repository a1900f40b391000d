Run 036: release 1.1's figures recorded at both levels
======================================================

``runs/signoff.csv`` held the top's base configuration (``oam_egress``) rows
of run 029; the record check of runs 033 and 035 passed on them within its
2%. This run is ``signoff run`` on the base configurations, at commit 26c9ed6,
on release 1.1's databases in the build folder of run 035 (built there from
the committed base flow, unchanged since commit 941c416), with 6 threads: the
partition's without ``--record``, then the top's with ``--record`` on that
partition verdict.

Result
------

::

    SIGNOFF PASS oam_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS oam_egress: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's record check passed (16 items), so its rows stay as they
were. The top's run wrote its 15 figures; five moved from run 029's:

.. list-table::
   :header-rows: 1

   * - figure
     - run 029
     - run 036 (release 1.1)
   * - ``setup_slack_ns``
     - 0.02466
     - 0.015336
   * - ``hold_slack_ns``
     - 0.005781
     - 0.007588
   * - ``power_mw``
     - 463.649
     - 463.287
   * - ``cell_area_um2``
     - 2509.87
     - 2494.99
   * - ``wire_length_um``
     - 320684
     - 320939

These equal the top's figures of run 033 (+15.3 / +7.6 ps, 463.3 mW). The
top's report is ``reports/oam_egress_signoff_record_run036.txt``; its
``record`` line is not applicable, since a ``--record`` run writes and does
not compare. Not run here: the project's checks, which this run does not
change.
