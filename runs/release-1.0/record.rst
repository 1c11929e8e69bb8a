release-1.0: signoff run --release on the release build
=======================================================

``signoff run signoff/fre.toml --release -j 4 --out build/signoff/release``
on the build folder of ``signoff-5`` (a clean clone of commit 9f7e787,
built by one ``make signoff THREADS=8`` from an empty build folder),
started at 09:31:36 UTC once the final database was written, beside the
sign-off step of ``make signoff``, and ended at 10:17:10 UTC. The tool was
``signoff 1.6d``.

Verdict, as the tool gave it::

   SIGNOFF PASS fre: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its report marks the run as a release run (``"release": true``) with no
check left unrun. Every check and figure equals ``signoff-5``'s: slack 72
of 72 (setup +7.6 ps at SS in func, hold +0.1 ps at FF in shift), ir 2 of
2 at 99.3 mW, gatesim 24 of 24, drc 0 judged markers, record 40 of 40
against ``runs/signoff.csv``, and the same figures line (3,115 commands in
1000 cycles, latency 9 cycles, 51,184 synthesized cells, cell area 8,808
um2, die 38,360 um2 at an aspect of 1.4003).

Comparison with the README
--------------------------

Each figure in the README's target table and status was compared with
this run, ``signoff-5``'s tool report and ``signoff-5``'s own-check log;
the table now names ``signoff-5`` for each. No figure differs from
``signoff-4``'s except those that the own checks of commit 0c93c80
changed: the own drop (2.04% VDD and 2.22% VSS at 1.25 times the
functional peak, 0.69% and 0.62% in shift, in place of 3.34/3.59% and
1.42/1.30%) and the hold-buffer share, 7.39% now that the ECO's delay
cells are counted.
