release-1.1: signoff run --release on the release 1.1 build
===========================================================

``signoff run signoff/fre.toml --release -j 4 --out
/var/cache/rel11-release`` from a clone at commit c9a814d whose ``build/``
links to the build folder of ``signoff-6`` and ``signoff-7``, started at
04:50:32 UTC on 2026-12-25, once ``make signoff`` of ``signoff-7`` had
written the final database, beside that run's own sign-off step. The tool
was ``signoff 1.6d``.

No verdict: the run was stopped by hand at 05:44 UTC, after 25 checks had
passed (lock, size, structure, design, crossings, lvs, placement, equiv,
grid, bench, macros, coverage, electrical, parasitics, slack, corners,
power, ir, routing, rtl, gatesim, drc; frozen, rebuilt and antenna not
applicable), because ``signoff-7`` had just failed ``record`` on the count
of excepted endpoints, which this run compares with the same
``runs/signoff.csv`` and would have failed too. Its timing audit of shift
at SS, the longest step, had not ended.

Release 1.1 therefore has no release run yet. Next: ``signoff run
signoff/fre.toml --only exceptions --record`` on this build, commit the
file, remove the row from ``signoff/pending``, and run ``--release`` again.
