Runs
====

Each layout run that decided something has a row in runs.csv (stage reached, WNS, TNS, hold,
overflow, DRC count, area) and belongs to one of the records below, which give the failing paths or
report lines, the cause, the fix and the figures before and after. Pictures are written by
``make runs-pictures`` from the current databases. signoff.csv holds the figures of each level's last
passing whole sign-off run, as the sign-off command writes them with ``--record``.

.. csv-table:: Runs
   :file: runs.csv
   :header-rows: 1

- first-synthesis.rst: cell and flop counts by unit, the result-queue depth and the chain counts
- placement.rst: placement of both levels at 850 MHz
- routing.rst: clock trees, routing, both levels' whole sign-off and flat timing
- bench-and-mutants.rst: testbench runs, mutant survivors and the tests they led to, coverage
- eco.rst: the kit-update ECO of both levels and its sign-off, the flow's and the sign-off's extractions, DRC on further draws and the release runs
- release-1.1.rst: release 1.1, hold buffers by class and their causes, the scan chains ordered on the clock tree, the flow and the ECO on the sign-off's parasitics, power, clock latency, DRC draws and the release run
- release-2.0.rst: release 2.0, the 900 MHz grade on the updated kit: the kit and the slot, the levers ranked on the first placed top, the hold at the scan ports, the third attempt at the top's tree, power and IR drop, SLVT, hold buffers, banned cells, the flow against the sign-off, DRC draws and the release run
- release-2.1.rst: release 2.1, spare cells, the revision field and the metal-only ECO of both levels: the ECO's edits, route and checks, spare cells and utilization, the top's clock skew, DRC draws of the ECO layouts and the release run
- release-2.2.rst: release 2.2, the slice's rate for evicting requests and the count of reserved opcodes, the ECO's change taken into the RTL, both levels' sign-off, the own checks and the release run
