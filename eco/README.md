# ECO scripts of released parts

These are the scripts, patches and sign-off configurations of the standard part's two ECOs, kept as they ran.
Nothing in the build or CI reads them. Each runs in a clone at its release commit, where the files stand at their
original paths (`eco/`, `flow/`, `flow/oam_group/`, `signoff/`).

| folder | ECO | commit |
|---|---|---|
| `release_1_2/` | the APS alarm enable on release 1.1's partition | c5d7301 |
| `release_2_1/` | a `LOOAM_LIMIT` of 0 turns LOOAM off, metal-only on release 2.0's partition | e953e28 |

Release 1.2 used the same `relocate_design.py` and `eco_source.mk` as release 2.1, so only `release_2_1/` holds them.
