Error source ECO from spare cells (error-source-1)
==================================================

The first metal-only fix of the block: bit 29 (lookup) of the bank's error
index register, made from seven spares of the routed 1.2 bank as the plan
describes (Release 1.3: error source, a metal-only ECO), with the review's
findings M-1 to M-10 applied. The stage is
``eco/error_source/bank_metal_eco.tcl`` on the bank's final 1.2 database
(``make error-source-layout``), followed by the flow's finish and GDS steps
and the views.

The first attempt stopped before any edit, because the script checks each
tapped net by its driver and the read select's driver is
``AND2x2_ASAP7_75t_L``, not the ``_R`` that the script expected. With the
cell name corrected the stage ran through in 13 s. It logged:

::

   ECO: lookup from _03322_
   ECO: old bit 29 on _04933_, driven by _19009_
   ECO: clock from clknet_leaf_45_clk, the leaf of u_regs.error_index[0]$_SDFFE_PP0P_ at 5.724 um
   ECO: SE from net1183
   ECO: chain link u_regs.error_index[0]$_SDFFE_PP0P_ to u_regs.error_index[9]$_SDFFE_PP0P_ over eco_error_index_001
   ECO: 11 1.2 nets rerouted: _03322_ _04933_ clknet_leaf_45_clk eco_error_index_001 eco_error_index_020
        eco_error_index_035 eco_error_index_036 eco_error_index_038 net1183 spare_bank_c08_tie spare_bank_c14_tie
   ECO: 7 new nets: eco_error_source_bit29 eco_error_source_bit29_n eco_error_source_capture_n
        eco_error_source_hold_n eco_error_source_lookup eco_error_source_lookup_n eco_error_source_next

Detailed routing found 3 violations on M2 in its first pass and none after
the second. The do-not-touch marks (review M-1) were cleared on the seven
spares and two tie nets and set again, as the script does from its first
version.

Plan against result
-------------------

=========================  ==========================  ==========================
Figure                     Plan (goal)                 Measured
=========================  ==========================  ==========================
spares used                7                           7 (own spare-cell check)
cells added, removed,      0                           0, 0, 0, 0
moved, resized
nets rerouted              30 at most                  18: 7 new, 11 with new
                                                       pins, no neighbour moved
base layers, placement,    kept                        kept (frozen check)
pins, outline
clock tree                 one new sink                one new sink, the spare
                                                       flop (frozen ``except``)
bank LEF                   equal to 1.2                equal, byte for byte
chain                      chain 0, 1,710, not         chain 0, 1,710, not
                           inverting                   inverting (scan shift)
masks                      V1 to V5, M2 to M6          V1 to V5, M2 to M6
worst setup, SS            +30 ps at least (1.2:       +32.6 ps
                           +32.6)
worst hold, FF             +9 ps at least (1.2: +9.8)  +9.8 ps
clock slew on the leaf     about 51 ps (limit 60)      50.8 ps, at the new flop
=========================  ==========================  ==========================

The changed endpoints, with the flow's parasitics and both corners loaded
(``make error-source-report``; setup at SS, hold at FF):

=============================  ================  ================
Endpoint                       1.2               1.3
=============================  ================  ================
``b3_payload[29]`` D           +201.5 / +80.2    +107.6 / +73.7
new flop D                     (tied)            +156.1 / +48.8
new flop SI                    (tied)            +811.7 / +33.5
``error_index[9]`` SI          +817.7 / +31.6    +798.7 / +38.6
error index flops D, worst     +163.3 / +28.8    +153.4 / +27.2
through ``b2_op[1]`` QN        +91.8 / +40.8     +75.0 / +44.7
whole bank                     +23.8 / +9.7      +23.8 / +9.7
=============================  ================  ================

Every figure is within the corrected estimates of the plan. The flow reads
the bank's worst setup 9 ps lower than sign-off does; sign-off's own worst
paths, which use no changed net, gave +32.6 ps and +9.8 ps as in 1.2.

Masks
-----

``make error-source-masks`` compares the 1.2 and 1.3 bank GDS layer by layer
and fails where a layer below V1 or M2 differs:

::

   layer,datatype,name,shapes_before,shapes_after,changed_area_um2
   20,0,M2 drawing,88919,88941,0.4752
   21,0,V1 drawing,712956,712960,0.0227
   25,0,V2 drawing,91684,91714,0.0486
   30,0,M3 drawing,46825,46851,1.5647
   35,0,V3 drawing,32644,32671,0.0428
   40,0,M4 drawing,20883,20895,1.6423
   45,0,V4 drawing,21470,21465,0.0225
   50,0,M5 drawing,5492,5489,1.3089
   55,0,V5 drawing,14667,14668,0.0069
   60,0,M6 drawing,1533,1533,0.3791
   compare-layers: 10 of 34 layers differ: ... (M2 to M6 and V1 to V5)
   compare-layers: PASS (metal and vias only)

Every other layer, Active, gate, the local interconnect, V0 and M1 included,
is identical. The same comparison between the 1.1 and 1.2 bank, where the
spares were added, fails as it must (GCut, Active, LIG, LISD, V0, M1, SDT and
LVT differ).

Sign-off of the bank
--------------------

``signoff run signoff/rfu_bank_error_source.toml --record`` gave SIGNOFF PASS
with 29 checks passed:

::

   PASS  frozen       8 of 8 items passed
           note: clock_tree: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed     (3407 of 3407 registers' next states)
   PASS  clocks       10 of 10 items passed   (slew 50.803 ps at most 60, spare_bank_c08_sdff_0/CLK)
   PASS  rtl          7 of 7 items passed
   PASS  goals        6 of 6 items passed
   figures: ... power_mw=50.989 setup_slack_ns=0.032568 hold_slack_ns=0.009794 timed_endpoints=15018

Equivalence matched the spare flop, which keeps its spare name, to the RTL's
``u_regs.error_lookup`` without a hint, and proved its next state through the
``uncorrectable`` cone, where only operations 0, 2 and 3 can give an error.
The run's mutant draw, by the top's bench, placed no mutant in the changed
logic (it draws by the text of each expression, so it drew the sites of 1.1),
so 13 hand mutants of the changed logic were run
(``make error-source-hand-mutants``): load on every error, load at 0 or 1,
never cleared, cleared by the write or by reset alone, the read at 0, at 1,
inverted or swapped with bit 30, and the operation decode inverted or
mistaken for another operation. Each failed both the bank-port cases of the
bit and the top's ECC case, and the unchanged copy passed both. During
their first writing a mutant that lost the reset of the bit was caught only
by the top's ECC case in two-state runs, so the bank-port clear case now
also reads the register after a reset.

Own checks
----------

- Spare cells: 7 of 396 bank spares used, each listed with the net it drives;
  65 of 66 spare flops free; largest distance 14.96 um (target 20).
- Scan shift: chain 0 traced through 1,710 flops, not inverting; chain 1
  1,697, inverting; 65 spare flops off the chains, each on its tie net.
- X after reset: the bank's run now reads register 11 and needs a known 0
  (review M-10). It was seen to fail on a copy of the 1.3 netlist whose new
  flop had its capture input open (``rsp_data`` read ``X0000000``).

The top
-------

The top of release 1.3 is the 1.2 top's database with the 1.3 bank's views
and its GDS merged again (``make error-source-top``). ``signoff run
signoff/rfu_top_error_source.toml --record`` gave SIGNOFF PASS with 30 checks
passed: frozen against the 1.2 top with nothing added, moved, resized,
removed or rerouted, setup +123.9 ps, hold +9.3 ps, 239.35 mW, IR 1.56% VDD
and 0.79% VSS, as in 1.2. The own checks of release 1.3 passed on these runs:
flat timing +32.6 ps setup and +23.7 ps hold at SS, +9.3 ps hold at FF; top
chains 6, 8, 10 and 12 traced through 1,710 flops, not inverting; IR sum
2.098% VDD and 1.332% VSS; floorplan targets; X after reset; spare cells.
The release-1.3 record gives the same from a clean checkout.
