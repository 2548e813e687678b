Release 1.3: release run of the sign-off command
================================================

``signoff run signoff/ioca.toml --release --out build/signoff/release -j 8`` ran in the clean clone of the whole
run, checked out at the release commit ``20fe738`` (tag ``v1.3``), on the build of the whole run of
``e0758f6``, whose RTL, constraints, flow, bench and sign-off configuration it shares. It took 43 minutes,
beside a CI run and the random regression on the machine.

::

    PASS  mutants      2 of 2 items passed, 1372 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ioca: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars passed, and the ``record`` check found all 21 of its items equal to ``runs/signoff.csv`` of the
whole run (setup +27.2 ps at SS, hold +15.0 ps at FF, 63.07 mW, full load 2,846 cycles per 1000 lines). The
mutant check caught 30 of 30 and 19 of 20 again, with 107 the one survivor. ``tb/pending`` is empty.

CI and regression on the release commit
---------------------------------------

``CI=true HOME= THREADS=4 bash .ci/run`` in a fresh clone of ``20fe738``, beside the release run, took 7
minutes::

    floorplan: 17 passed, 0 failed
    ci: 10 passed, 0 failed

``make regress REGRESS_JOBS=6`` in the same clone passed 4,000 of 4,000 runs (``runs/regress.rst``, "Release
1.3").
