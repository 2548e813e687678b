Release 1.0: release run of the sign-off command
================================================

``signoff run signoff/ioca.toml --release --out build/signoff/release`` ran in a clean checkout of the release
commit ``1377c66`` (tag ``v1.0``), on a copy of the build of the whole run of ``1b09737``, whose RTL, constraints,
flow and sign-off configuration it shares. Two earlier starts on that build were stopped for want of memory
beside the whole run and the power runs, and gave no verdict.

::

    SIGNOFF PASS ioca: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars passed, and the ``record`` check found every main figure equal to ``runs/signoff.csv`` of the
whole run (setup +12.3 ps at SS, hold +7.9 ps at FF, IR 1.43% at 63.0 mW, full load 2,858 cycles per 1000 lines).
The two open items of ``tb/pending`` (the snoop wait in 5 of 1,000 random seeds and the pessimistic model arcs)
stand under the project's own keys, which the sign-off command does not judge.
