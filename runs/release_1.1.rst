Release 1.1: release run of the sign-off command
================================================

``signoff run signoff/ioca.toml --release --out build/signoff/release`` ran in the clean clone of the whole run,
checked out at the release commit ``6f5c1de`` (tag ``v1.1``), on the build of the whole run of ``04252fc``, whose
RTL, constraints, flow and sign-off configuration it shares. It ran alone on the machine but for a CI run, and
took 63 minutes.

::

    SIGNOFF PASS ioca: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars passed, and the ``record`` check found all 21 of its items equal to ``runs/signoff.csv`` of the
whole run (setup +27.2 ps at SS, hold +4.6 ps at FF, IR drop at 63.0 mW, full load 2,846 cycles per 1000 lines).
``tb/pending`` is empty.

CI on the release commit
------------------------

``CI=true HOME= THREADS=4 bash .ci/run`` in a fresh clone of ``6f5c1de``, beside the release run::

    floorplan: 17 passed, 0 failed
    ci: 7 passed, 0 failed
