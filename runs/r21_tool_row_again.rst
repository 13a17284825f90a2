r21: the mutant row tried again
===============================

Run r21 changes no design file and no layout. It runs the sign-off
command's function groups of the top once more, at the project's
``patience``, to see whether the ``tool:`` row in ``signoff/pending`` still
stands. The command is at version 1.6d, as in runs r16 and r18 to r20.

Command, on commit 2caae15, into a folder of its own::

    signoff run signoff/tarifa_rf.toml --only lock,design,bench,coverage,mutants -j 4

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 29 s
    PASS  bench        16 of 16 items passed, 71 s
    PASS  coverage     3 of 3 items passed, 72 s
    OPEN  mutants      1 of 2 items passed, 371 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    SIGNOFF PARTIAL tarifa_rf (not signed off): 4 passed; open: mutants

The survivors are those of runs r11 to r20: 3, 11, 14, 18, 19 and 22 over
all modules, 93, 102 and 106 in control logic, where the bar is met. The
command's own proof logs were read for each survivor over all modules:

======== ==========================================================
Survivor Last lines of the command's proof log
======== ==========================================================
3        "The network has no latches. Running CEC." and
         "SATISFIABLE": the proof on a model with no registers left
         reports a difference, as in r20
11       "No output failed in 7 frames." and "Reached limit on the
         number of timeframes (8)."
14       the same as 11
18       the same as 11
19       the same as 11
22       the same as 11
======== ==========================================================

No survivor was replaced, and no limit moved. The row keeps its ``tool:``
reason, now naming runs r11 to r21, and the stand-in stays ``make
schedule-proof`` (runs r18 to r20), which was not run again because no
file that it reads has changed since r20.
