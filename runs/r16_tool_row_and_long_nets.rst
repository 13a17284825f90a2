r16: the top's tool row tried again, and the long nets of the paths
===================================================================

Run r16 built no layout. It tried the top's ``tool:`` row in
``signoff/pending`` again with the sign-off command at version 1.6d, and
ran the correlation check of commit 5351de1 on the databases of the closing
run r15 (commit 319e42c), whose figures it leaves as they were.

The mutant bar of the top
-------------------------

Commands, from the checkout of commit 2362bf9 (the same RTL, benches and
configuration as r15), each into a folder of its own outside the checkout::

    signoff run signoff/tarifa_rf.toml --only mutants
    signoff run $COPY/tarifa_rf.toml --only mutants

The second configuration is a copy made outside the checkout (``$COPY``)
that changes only ``patience``, from 3 to 20. Both reports::

    OPEN  mutants      1 of 2 items passed, 169 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    OPEN  mutants      1 of 2 items passed, 175 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

Both runs left the survivors of r11 to r15: 3, 11, 14, 18, 19 and 22 over
all modules, 93, 102 and 106 in control logic, with 100 proved equivalent.
The command lines in ``mutants/proofs`` give each proof 20 s and each
set-aside check 21 s of CPU in both runs. The proofs of 11, 14, 18, 19 and
22 end on their bounded check ("Reached limit on the number of timeframes
(8)"), the proof of 3 on a model with no registers ("SATISFIABLE"), and each
survivor's set-aside log ends in its PDR frames with no verdict.

Cause: unchanged from r13 (Tarifa-RF verification, section Mutant
survivors). Fix: none; the row stays, its text now names this run.

Long nets on the paths
----------------------

Command, on the build folder of r15, which was kept outside the checkout
(``$R15_BUILD``), with the check's own files in a new folder beside it
(``$R16_CHECK``)::

    make correlation BUILD=$R15_BUILD CHECK_DIR=$R16_CHECK THREADS=8 -k

Every figure of r15 came out again, and the new table of the long signal
nets (30 um and more) on the 500 paths reads::

    rf_bank
    global_routing 72                     0.125, 0.163, 0.229                  −21.0%, +3.8%, +32.3%
    placement      72                     0.125, 0.163, 0.229                  −24.3%, +6.1%, +38.3%
    tarifa_rf
    global_routing 1425                   0.126, 0.211, 0.264                  −24.7%, −3.8%, +33.1%
    placement      1425                   0.126, 0.211, 0.264                  −30.0%, −12.5%, +46.5%
    CORRELATION FAIL: global_routing estimate misses a path by +8.3% (u_crossbar.u_merge0/bank_q[124]$_DFF_P_/QN -> u_crossbar.op_c_data[124]$_DFFE_PP_/D)
    CORRELATION FAIL: placement estimate misses a path by +9.3% (u_crossbar.u_merge0/bank_q[117]$_DFF_P_/QN -> u_crossbar.op_c_data[117]$_DFFE_PP_/D)

The columns are the count, the extracted capacitance over the Steiner
length in fF/um and each estimate's error on the net's capacitance, each as
5th percentile, median and 95th percentile.

A timing session on r15's top netlist read the path from
``u_crossbar.select[16]`` to ``u_crossbar.op_c_data[17]`` with the extracted
SPEF and with the check's two estimates: 1,085.0 ps extracted, 1,166.0 ps at
placement, 1,167.2 ps on global routes. The launch clock takes 9.2 ps of the
placement's 81 ps, and the merge chain's nets the rest: the net driven by
``u_crossbar.u_merge1/_0540_`` reads 13.0 fF extracted against 18.0 fF at
placement (65.0 ps against 82.9 ps in its stage).

Cause: a layer value or wire model gives every net the mean capacitance per
um, while a long net's own spreads by a factor of two with its neighbours.
The nets that the placement estimate overstates most run in half-empty
strips or along the die's edge (``_05096_``, 88.7 um on M2 along the south
edge, 0.095 fF/um extracted). Fix: none that a set-up value can give; the
cause is added to the ``correlation_paths`` row and the correlation note.
