Run grade-1: the unchanged flow at 909 ps
=========================================

The first run of the 1.1 GHz grade took release 1.3's function through the
1.0 GHz part's flow at every level with only the clock, the port budgets
(plan, Port budgets at 909 ps) and the sign-off configurations of the grade,
to see where 909 ps binds. Synthesis met its estimate at every level (bank
+0 ps, front end +1 ps, top +14 ps). Layout ran at six threads a level.

The partitions signed off at the first try in every check but the run
record, and the top's global routing failed:

================  ===========  ===========  ==============  ===========  ===============
Level             Setup (SS)   Hold (FF)    SLVT after the  Power        Sign-off
                                            clock tree
================  ===========  ===========  ==============  ===========  ===============
bank              +10.2 ps     +10.0 ps     4.2%            55.97 mW     29 passed, record
front end         +48.6 ps     +4.9 ps      4.0%            32.49 mW     29 passed, record
top, first flow   GRT-0232: 41% of the die over capacity after the global-route repair
top, second flow  +60.9 ps     +10.7 ps     1.2%            not read     frozen failed (282 pins)
================  ===========  ===========  ==============  ===========  ===============

The bank's worst path is the B1 to B2 decode and encode of the injection
mask, 15 levels of XOR in one stage, and the next is +60 ps away. In the
flow, though, the 400 worst endpoints of the bank were all but one
``scan_en`` paths into the scan enables, clock gates and SRAM wrappers (+9
to +18 ps), timed against the 550 ps functional budget although sign-off
never times them in ``func``. The front end's hold miss came from
``desc_valid``: the repair ended at +12.2 ps on the global routes and read
+5.2 ps after routing.

At the top the global-route step's design repair put 12,917 buffers into
10,578 nets (2,743 in the 1.0 GHz top), buffering against crosstalk on the
nets into and over the partitions:

.. code-block:: text

   [INFO RSZ-0037] Found 3403 long wires.
   [INFO RSZ-0038] Inserted 12917 buffers in 10578 nets.
   M6              247630        182809           73.82%             8 /  0 / 69490
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Four trial tops (scratch builds, not kept) placed the cause: with the 1.0 GHz
partition views and the grade's constraints, or the grade's views and the
1.0 GHz constraints, the repair added about 2,780 buffers and routed; with any
grade view and the grade's constraints it added 12,600 or more and failed. A
top routed without that repair had no slew, capacitance or fanout violation
on the flow's parasitics, +27.0 ps of setup and -7.2 ps of hold, so the
second flow kept the step's timing repair in a hook before detailed routing
and left its design repair out. That top signed off its timing (+60.9 ps,
+10.7 ps) and IR drop, but its frozen check found 282 result pins moved,
because the pin placer chose new places for the new placement:

.. code-block:: text

   fail pins: 282 changes: result_data[0] (was M4 302.046 112.416 302.13 112.44, is M4 302.046 111.984 302.13 112.008), ...

The run was stopped before its DRC and mutants. The plan's table of causes
(plan, Worst paths of the first run) comes from this run, and run grade-3
holds the fixes.
