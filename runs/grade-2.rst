Run grade-2: scan_en and the repair's setup margin
==================================================

Run grade-1 left the bank's B1 to B2 path at +5.5 ps in the flow and +10.2 ps
at sign-off, with repair stopping at zero slack. The planned fix for that
(cause B) was a setup margin of 20 ps in the bank's repair, and for the front
end's hold (cause E) a hold margin of 20 ps. Three scratch builds of the two
partitions, from the same synthesized netlists, and one build in place
decided what went in:

========================================  =======  ==========  ==========  ==========  =========
Partition build                           Threads  Bank setup  Bank SLVT   Front end   Front end
                                                   (flow)      after tree  setup       hold
========================================  =======  ==========  ==========  ==========  =========
grade-1: unchanged flow                   6        +5.5 ps     4.2%        +27.6 ps    +5.2 ps
margins only                              3        -3.0 ps     5.8%        +25.6 ps    +16.7 ps
margins, ``scan_en`` with the clock       4        +76.0 ps    1.6%        +53.5 ps    +13.7 ps
``scan_en`` with the clock, no bank       4        +59.6 ps    1.6%        (not run)   (not run)
margin
in place, after synthesis again           4        +106.8 ps   (not read)  +47.7 ps    +12.5 ps
========================================  =======  ==========  ==========  ==========  =========

With the margin alone the bank got worse. Its worst path after the clock tree
went from -13.3 to -19.8 ps and ended at -3.0 ps after routing, on
``scan_en`` to the member table's write enable:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_member_ram.u_ram (rising edge-triggered flip-flop clocked by clk)
                         302.9  302.9   clock network delay (propagated)
                         550.0  852.9 v input external delay
   ...
                         143.8 1052.8   clock network delay (propagated)
                          -3.0   slack (VIOLATED)

The input delay counts from the registers' mean clock arrival (303 ps), but
the SRAM's clock pin is reached at 144 ps, so these paths lose about 160 ps
that no sizing can win back, and the path was already SLVT. The repair spent
the margin on them, and on the hundreds of other ``scan_en`` endpoints, which
sign-off does not time in ``func`` at all. Taking ``scan_en`` to arrive with
the clock in the partitions' flow constraints (input delay 0, no exception)
let the repair reach the real paths: the bank's flow slack went to +59.6 ps
without the margin and +76.0 ps with it, with less SLVT than before. The
margin stays, because it is what lifts the B1 to B2 path. Differences between
the scratch builds and the build in place come from the thread count (runs
repeat exactly only at one count; the grade's layouts now always run at four
threads, as the release does) and from synthesis, which reads the flow
constraints and ran again.

The build in place signed off its partitions' timing (the runs were stopped
after it, since the next change was already known):

==============  ============  ===========
Level           Setup (SS)    Hold (FF)
==============  ============  ===========
bank            +105.1 ps     +9.8 ps
front end       +57.2 ps      +12.3 ps
==============  ============  ===========

The top with its pins kept from release 1.3 (cause F) then had -33.9 ps in
the flow at ``scan_out[2]``, behind the front end's ``scan_out[0]``: the
front end's timing view gives 486 ps from its clock pin to that port, inside
its own 550 ps budget, which leaves the top 50 ps for four buffers to the
chip's pin with 500 ps outside. This is the review's finding G-3, and run
grade-3 gives the scan ports budgets counted from the chip's pins.
