.. ---------------------------------------------------------------------------
.. r23_eco_repeat.rst    ECO stage run twice from one routed database
.. ---------------------------------------------------------------------------

====================================================
r23: the ECO stage repeated on r18's routed database
====================================================

Run r23 is the ECO stage of the flow (``make build/tegu_bin/final.odb``)
run a second time from release build r18's routed database, in a fresh
clone of 333a5ec, whose flow files are r18's, at 12 threads as in r18.
The clone's build folder held copies of r18's stage files and content
stamps through 8_drt.odb, so make ran the ECO stage alone. It started at
01:57 and wrote final.odb at 03:29. Other work shared the machine
(synthesis, placement and testbench runs at up to 12 further threads).

1 Result
========

Every file that the stage writes is r18's file, byte for byte, except
the parasitic files, whose header carries the date of the run. The files
compared are given in the following table.

================================= ===========================================
File                              Against r18
================================= ===========================================
final.odb, final.def, final.v     identical
eco.wires (every routed wire)     identical
eco.drc.rpt                       identical (empty)
final.timing.rpt and the four     identical
final path reports
eco_before and eco_round1 timing  identical
final.size.rpt, electrical rpt    identical
eco_round1.SS.spef                identical after the ``*DATE`` line
================================= ===========================================

The router's marker counts were the same in every pass (22,954, 2,152,
1,171, 46, 1, 1, 0), and the stage's lines in the log differ only in
run times. The route took 86.2 minutes against r18's 61.7, on a busier
machine, at the same peak of 35.0 GB::

    final  slow  wns     11.8 ps  tns        0.0 ps  hold     21.1 ps
    final  fast  wns    240.5 ps  tns        0.0 ps  hold     10.1 ps
    final  cells  87772  cell area   13006.3 um2  utilization  57.4%

The ECO stage therefore repeats exactly from one routed database at one
thread count. The 5.5 ps between r16 and r18 came from their different
routed databases, not from the stage itself.

2 Not run
=========

Sign-off and the own checks were not run on this database, since it is
r18's final database again. The ECO stage was not repeated at another
thread count.
