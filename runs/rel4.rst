==========================================================
Run rel4: release bars of both releases on the so8 build
==========================================================

``make release`` applied sign-off's release bars to the build of run so8 in the clean clone of commit c0a3649, with
nothing rebuilt: first to release 1.0's configuration, then to release 1.1's. It took 16.4 minutes (984 s) and ended
with exit 0::

    SIGNOFF PASS mullein_hil: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS mullein_hil-bist_compared: 32 passed; not applicable: levels, faults

At a release only the main testbench counts. It gives, for release 1.0, 98.9% of lines, 97.8% of branches, 27 of 30
mutants and 16 of 20 in control logic, as in runs rel1 to rel3, and for release 1.1 98.95% of lines, 97.88% of branches,
29 of 30 and 16 of 20. The mutants are drawn from each release's own RTL, so the two draws differ. Survivors of release
1.1's run with the main testbench alone: 30 of all mutants, and 90, 98, 106 and 108 in control logic; with both
testbenches (run so8) only 30, 98 and 108 survive, each argued in the specification, section 17.
Setup +0.181 ns and hold +0.042 ns for both, as in run so8.
