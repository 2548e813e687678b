Whole sign-off run after the snoop-hang fix
===========================================

A probe found, after the whole run at the freeze (``runs/signoff.rst``), that a snoop could hang with data-out
credits held back: the first queued read never sent its beats once its response's 3-bit number had wrapped. The
fix (``b1bd30b``) and the bench sweep that covers it (``4bf670b``) changed the RTL after the freeze, so ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran again from a clean clone at commit ``52f0112``, and
``runs/signoff.csv`` holds its figures.

Verdict
-------

::

    SIGNOFF PASS ioca: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` exits with an error because the project's quarter-load power check fails, as at the freeze. The
block is not signed off.

Before and after
----------------

=================================== ========================== ==========================
Figure                              freeze, ``dc3368f``        ``52f0112``
=================================== ========================== ==========================
cells after synthesis               53,231                     52,725
setup at SS (test modes, ``func``)  +20.5 ps, +50.3 ps         +25.5 ps, +55.2 ps
hold at FF                          +14.2 ps                   +10.1 ps
utilization after placement         54.5%                      54.7%
static IR drop, VDD and VSS         1.94%, 1.74% at 76.8 mW    1.94%, 1.75% at 77.0 mW
insertion delay, SS, TT, FF         313.6, 237.7, 196.8 ps     329.1, 250.6, 209.3 ps
skew, SS, TT, FF                    46.2, 38.2, 34.8 ps        45.8, 37.0, 34.9 ps
port-register skew at SS            not noted                  17.0 ps against 55.6 ps
SLVT share                          8.1%                       9.6%
flops behind clock gates            99.4%                      99.4%
idle power                          2.3%                       2.6%
quarter-load power                  48.9% (fail)               49.3% (fail), 7.66 of 15.53 mW
coverage, lines and branches        99.2%, 97.0%               99.2%, 97.0%
mutants, all and control            27 of 30, 14 of 20         28 of 30, 15 of 20
=================================== ========================== ==========================

Every other project check passed again: no SRAM enabled in an idle cycle, MBIST 12 of 12 from APB and from the
pins, no control output unknown after reset, 17 whole scan chains of 13,710 flops, and 17 of 17 floorplan
targets with both nets' bump sources. The router left no violation.
