Release 1.5: the release run
============================

``signoff run signoff/ioca.toml --release`` ran on the tagged commit ``2b0eaa9`` (``v1.5``), in the clone of the
whole run, on its build of ``c84bef3`` (record ``runs/signoff_c84bef3.rst``). The tagged commit adds the records,
``runs/signoff.csv``, the picture, the README and the integration notes to ``c84bef3``, and changes no RTL,
bench, constraint, flow script or configuration.

::

    PASS  goals        2 of 2 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS ioca: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars leave nothing open, and the record check found every main figure within 2% of
``runs/signoff.csv``. The run took 46 minutes on 8 threads, about 30 of them in the timing audits of the three
modes.

CI on the tagged commit (``CI=true HOME= THREADS=4 bash .ci/run`` in a fresh clone): 10 of 10 steps pass, in
10 minutes beside the release run.
