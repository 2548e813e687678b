Release 1.2: release run of the sign-off command
================================================

``signoff run signoff/ioca.toml --release --out build/signoff/release -j 8`` ran in the clean clone of the whole
run, checked out at the release commit ``163f32f`` (tag ``v1.2``), on the build of the whole run of
``ae30409``, whose RTL, constraints, flow and sign-off configuration it shares. It took 63 minutes, beside a CI
run and bench work on the machine.

::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ioca: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars passed, and the ``record`` check found all 21 of its items equal to ``runs/signoff.csv`` of the
whole run (setup +27.2 ps at SS, hold +15.0 ps at FF, 63.07 mW, full load 2,846 cycles per 1000 lines).
``tb/pending`` is empty.

CI on the release commit
------------------------

``CI=true HOME= THREADS=4 bash .ci/run`` in a fresh clone of ``163f32f``, beside the release run, took 12
minutes::

    floorplan: 17 passed, 0 failed
    ci: 8 passed, 0 failed
