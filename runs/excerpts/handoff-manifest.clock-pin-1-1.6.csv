file,release,level,signoff_run,run,source,built,commit,tree,sha256
gds/rfu_top.gds,1.6,rfu_top,rfu_top_hold_recovery,layout flow with the partitions merged,build/part_hold_recovery/rfu_top/pnr/results/asap7/rfu_top/spare_cells/6_final.gds,2026-12-27 11:37:57 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,8982e624a7d8a5beaed867b3d78b76bfad11410fefc5573cb4a40bc490f24016
netlist/rfu_bank.v,1.6,rfu_bank,rfu_bank_hold_recovery,"layout flow, variant spare_cells",build/part_hold_recovery/rfu_bank/pnr/results/asap7/rfu_bank/spare_cells/6_final.v,2026-12-27 10:46:05 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,865a6165724dc07da101254804e8c8564f8eb47e334963f3f916c8f5115d8963
netlist/rfu_frontend.v,1.6,rfu_frontend,rfu_frontend_hold_recovery,"layout flow, variant spare_cells",build/part_hold_recovery/rfu_frontend/pnr/results/asap7/rfu_frontend/spare_cells/6_final.v,2026-12-27 10:47:32 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,4aabdb3b87f0997b54c98165a373ed90e037ea3f300fe4e06b6d7bf3731e5873
netlist/rfu_top.v,1.6,rfu_top,rfu_top_hold_recovery,"layout flow, variant spare_cells",build/part_hold_recovery/rfu_top/pnr/results/asap7/rfu_top/spare_cells/6_final.v,2026-12-27 11:37:43 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,099e3d719e9009ae3c73fd28f8180ea7f08287b3e897a1750f1fce82cfda057a
lef/rfu_bank.lef,1.6,rfu_bank,rfu_bank_hold_recovery,layout views,build/part_hold_recovery/eco/spare_cells/rfu_bank/views/rfu_bank.lef,2026-12-27 10:46:21 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,36038da24d41d87f9b81ad6bf761b35d4a05e82c98ca812a8b3e9e9974b51e6e
lib/rfu_bank_slow.lib,1.6,rfu_bank,rfu_bank_hold_recovery,layout views,build/part_hold_recovery/eco/spare_cells/rfu_bank/views/rfu_bank_slow.lib,2026-12-27 10:46:21 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,e52d0e333ede51901e20262bd8346d32e5b9a0bde4acf6b266445f03e78de70d
lib/rfu_bank_fast.lib,1.6,rfu_bank,rfu_bank_hold_recovery,layout views,build/part_hold_recovery/eco/spare_cells/rfu_bank/views/rfu_bank_fast.lib,2026-12-27 10:46:21 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,5df10b090e4668a00059b9148c31d985bb0453fd2d1ed7a3cfe256af129495cb
lef/rfu_frontend.lef,1.6,rfu_frontend,rfu_frontend_hold_recovery,layout views,build/part_hold_recovery/eco/spare_cells/rfu_frontend/views/rfu_frontend.lef,2026-12-27 10:47:45 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,6adea7820a43a3f843d8f620c51d0e28837c76933dbb0c89ad4ea0fbd4fc9ba7
lib/rfu_frontend_slow.lib,1.6,rfu_frontend,rfu_frontend_hold_recovery,layout views,build/part_hold_recovery/eco/spare_cells/rfu_frontend/views/rfu_frontend_slow.lib,2026-12-27 10:47:45 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,f612c0e9d6dd810ea8dd099b9d58f7a543ec83668f5b579fbccacf3a3ef6f703
lib/rfu_frontend_fast.lib,1.6,rfu_frontend,rfu_frontend_hold_recovery,layout views,build/part_hold_recovery/eco/spare_cells/rfu_frontend/views/rfu_frontend_fast.lib,2026-12-27 10:47:45 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,0e20dc524a8e9c296de508d92ccc2a55759b9c125eb46e9068bf6f8bce24a3bb
lef/rfu_top.lef,1.6,rfu_top,rfu_top_hold_recovery,layout views,build/part_hold_recovery/eco/spare_cells/rfu_top/views/rfu_top.lef,2026-12-27 13:34:43 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,f45a46da9e021ea61fb96bdf3761b0629a4df1f7e83cb28bae052ba7671d2cc0
lib/rfu_top_slow.lib,1.6,rfu_top,rfu_top_hold_recovery,layout views,build/part_hold_recovery/eco/spare_cells/rfu_top/views/rfu_top_slow.lib,2026-12-27 13:34:43 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,7ff0f8cd896e8e2785fd0900cf78c514f75f1d22062d5bde2efdd5f99228ddb7
lib/rfu_top_fast.lib,1.6,rfu_top,rfu_top_hold_recovery,layout views,build/part_hold_recovery/eco/spare_cells/rfu_top/views/rfu_top_fast.lib,2026-12-27 13:34:43 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,285b5b38522d0ebc541f5c54b9b4175b1b4105b33d0dc79f2442d9cf18422742
lib/rfu_bank_typical.lib,1.6,rfu_bank,rfu_bank_hold_recovery,typical views written for the top,build/part_hold_recovery/eco/spare_cells/rfu_bank/views/rfu_bank_typical.lib,2026-12-27 10:46:24 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,d8968b50ec2eaf8704a1834c104ef048f3f9fe3f82805164ce2a9eeca4512c99
lib/rfu_frontend_typical.lib,1.6,rfu_frontend,rfu_frontend_hold_recovery,typical views written for the top,build/part_hold_recovery/eco/spare_cells/rfu_frontend/views/rfu_frontend_typical.lib,2026-12-27 10:47:48 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,4aed5e35136a79508c74b7f2589be3a925c663f4d5f557a40b082cfda62ab4bb
spef/rfu_bank.FF.spef,1.6,rfu_bank,rfu_bank_hold_recovery,sign-off extraction (PASS),build/signoff/rfu_bank_hold_recovery/parasitics/FF.spef,2026-12-27 11:06:06 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,1e27c4da67326b8d05184359f8b68d11fc64618227225692941f2846e7677d0b
spef/rfu_bank.SS.spef,1.6,rfu_bank,rfu_bank_hold_recovery,sign-off extraction (PASS),build/signoff/rfu_bank_hold_recovery/parasitics/SS.spef,2026-12-27 11:06:06 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,1e27c4da67326b8d05184359f8b68d11fc64618227225692941f2846e7677d0b
spef/rfu_bank.TT.spef,1.6,rfu_bank,rfu_bank_hold_recovery,sign-off extraction (PASS),build/signoff/rfu_bank_hold_recovery/parasitics/TT.spef,2026-12-27 11:06:06 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,1e27c4da67326b8d05184359f8b68d11fc64618227225692941f2846e7677d0b
spef/rfu_frontend.FF.spef,1.6,rfu_frontend,rfu_frontend_hold_recovery,sign-off extraction (PASS),build/signoff/rfu_frontend_hold_recovery/parasitics/FF.spef,2026-12-27 11:06:01 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,8e1a509d86a681e1bad4588fdc66e6f1ee9741a49060c3e6e2238c21dde96128
spef/rfu_frontend.SS.spef,1.6,rfu_frontend,rfu_frontend_hold_recovery,sign-off extraction (PASS),build/signoff/rfu_frontend_hold_recovery/parasitics/SS.spef,2026-12-27 11:06:01 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,8e1a509d86a681e1bad4588fdc66e6f1ee9741a49060c3e6e2238c21dde96128
spef/rfu_frontend.TT.spef,1.6,rfu_frontend,rfu_frontend_hold_recovery,sign-off extraction (PASS),build/signoff/rfu_frontend_hold_recovery/parasitics/TT.spef,2026-12-27 11:06:02 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,8e1a509d86a681e1bad4588fdc66e6f1ee9741a49060c3e6e2238c21dde96128
spef/rfu_top.FF.spef,1.6,rfu_top,rfu_top_hold_recovery,sign-off extraction (PASS),build/signoff/rfu_top_hold_recovery/parasitics/FF.spef,2026-12-27 11:40:41 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,31da4e32b5d06fc6089d82dc401faf0124ea77389bec217697b31c6cde32df95
spef/rfu_top.SS.spef,1.6,rfu_top,rfu_top_hold_recovery,sign-off extraction (PASS),build/signoff/rfu_top_hold_recovery/parasitics/SS.spef,2026-12-27 11:40:41 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,31da4e32b5d06fc6089d82dc401faf0124ea77389bec217697b31c6cde32df95
spef/rfu_top.TT.spef,1.6,rfu_top,rfu_top_hold_recovery,sign-off extraction (PASS),build/signoff/rfu_top_hold_recovery/parasitics/TT.spef,2026-12-27 11:40:41 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,31da4e32b5d06fc6089d82dc401faf0124ea77389bec217697b31c6cde32df95
sdc/rfu_bank.func.sdc,1.6,rfu_bank,rfu_bank_hold_recovery,constraints,constraints/rfu_bank_hold_recovery.func.sdc,2026-12-27 10:30:05 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,ff079e07bbc5803336dd7cdbc92d6fa6a140e9953fe4350dbad1883700de0a60
sdc/rfu_bank.shift.sdc,1.6,rfu_bank,rfu_bank_hold_recovery,constraints,constraints/rfu_bank_hold_recovery.shift.sdc,2026-12-27 10:30:05 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,f5092676f8a245fa09ada24f9aaa8bde2c181572542c9169cc02b5279626004f
sdc/rfu_frontend.func.sdc,1.6,rfu_frontend,rfu_frontend_hold_recovery,constraints,constraints/rfu_frontend_hold_recovery.func.sdc,2026-12-27 10:30:05 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,abedfec4f90beb878ea4422eb0a7e234219d27c42666ce4d2d43ef9d93041c2a
sdc/rfu_frontend.shift.sdc,1.6,rfu_frontend,rfu_frontend_hold_recovery,constraints,constraints/rfu_frontend_hold_recovery.shift.sdc,2026-12-27 10:30:05 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,e2e6e555e3017151469ea3d28d153e4ec4e040644abf0cd2abfc353d4f4a0394
sdc/rfu_top.func.sdc,1.6,rfu_top,rfu_top_hold_recovery,constraints,constraints/rfu_top_hold_recovery.func.sdc,2026-12-27 10:30:05 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,a777cdfb3b15a33492df1ddc436553aa047e75474230348b10024d886a0e20c5
sdc/rfu_top.shift.sdc,1.6,rfu_top,rfu_top_hold_recovery,constraints,constraints/rfu_top_hold_recovery.shift.sdc,2026-12-27 10:30:05 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,53bd5146b7bba65312824360de53ccd9e64798b946d577e693344e80a8ad67c7
sdc/port_budgets.csv,1.6,rfu_bank rfu_frontend,rfu_bank_hold_recovery rfu_frontend_hold_recovery,port budgets from the SDC,build/handoff-work/1.6/port_budgets.csv,2026-12-27 13:35:18 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,ae63402ee97c1cbaa719b3d82ff31aa23e9a04bfe36f34262212cb9b40428af8
timing/flat.func.slow.rpt,1.6,rfu_top,rfu_top_hold_recovery,flat timing PASS (setup 45.1 ps and hold 35.9 ps),build/checks/1.6/flat/func.slow.rpt,2026-12-27 13:34:53 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,4a59a8404155100f162d5b1113149987419a65e27df49aafdd817410bfe5ac37
timing/flat.func.fast.rpt,1.6,rfu_top,rfu_top_hold_recovery,flat timing PASS (setup 261.4 ps and hold 12.0 ps),build/checks/1.6/flat/func.fast.rpt,2026-12-27 13:34:59 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,bf2c211d5c665cf6b981c346ac89ff7e29b25fb4fe16d7970b7fda69fdbf95ec
timing/flat.shift.slow.rpt,1.6,rfu_top,rfu_top_hold_recovery,flat timing PASS (setup 6827.6 ps and hold 35.9 ps),build/checks/1.6/flat/shift.slow.rpt,2026-12-27 13:35:05 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,e6e18bd3786e3df33ec7b7dd6f3b206c91685a224aef5afb7dad24d8d7fcc72a
timing/flat.shift.fast.rpt,1.6,rfu_top,rfu_top_hold_recovery,flat timing PASS (setup 7379.3 ps and hold 12.0 ps),build/checks/1.6/flat/shift.fast.rpt,2026-12-27 13:35:10 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,4859a8d491c226d5c44ffe09c873f99e6065993587f0d31f2f1de559ddf99a15
spares/spare_cells_rfu_bank.csv,1.6,rfu_bank,rfu_bank_hold_recovery,spare-cell check (PASS),build/checks/1.6/spare/spare_cells_rfu_bank.csv,2026-12-27 13:34:44 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,75e8dcc97623bcc9f623ce8509468192511bd92acffbc4f402c45548efda0711
spares/spare_cells_rfu_frontend.csv,1.6,rfu_frontend,rfu_frontend_hold_recovery,spare-cell check (PASS),build/checks/1.6/spare/spare_cells_rfu_frontend.csv,2026-12-27 13:34:45 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,515e3f1b228ec67244256be5465782248527795f9e669a8c134fc8ac1e2b2c84
spares/spare_cells_rfu_top.csv,1.6,rfu_top,rfu_top_hold_recovery,spare-cell check (PASS),build/checks/1.6/spare/spare_cells_rfu_top.csv,2026-12-27 13:34:46 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,08ef2ce8b0367b5c31aed03adcb02516d7bb74b176c9e5c64870697e3c58d105
scan/scan_chains_rfu_bank.csv,1.6,rfu_bank,rfu_bank_hold_recovery,"scan chains of the final netlist (chain 0 1703, chain 1 1704 flops)",build/handoff-work/1.6/scan/scan_chains_rfu_bank.csv,2026-12-27 13:35:16 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,0020226f753465d4b2d76935b2c8626345d04b4f448c1df59a537de5edf043da
scan/scan_chains_rfu_frontend.csv,1.6,rfu_frontend,rfu_frontend_hold_recovery,"scan chains of the final netlist (chain 0 376, chain 1 376, chain 2 376, chain 3 376 flops)",build/handoff-work/1.6/scan/scan_chains_rfu_frontend.csv,2026-12-27 13:35:17 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,404868d5f06702b1df2151d913516628aa6fce99559c4d0f11f57fe28cb9cfbb
scan/scan_chains_rfu_top.csv,1.6,rfu_top,rfu_top_hold_recovery,"scan chains of the final netlist (chain 0 1169, chain 1 1169 flops)",build/handoff-work/1.6/scan/scan_chains_rfu_top.csv,2026-12-27 13:35:17 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,2e5f0c113df9a26c8c9fea7dbdb63b8a26fb5b8b99d78d4299ac6a98eb2ece30
workload/workload.final.log,1.6,rfu_top,rfu_top_hold_recovery,workload simulation,build/workload/1.6/workload.final.log,2026-12-27 13:35:15 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,47015e666f01573b13fa8ebe0755a4c5281022c3b979e6c406cd24a6397f03ab
timing/flat_timing.txt,1.6,rfu_top,rfu_top_hold_recovery,flat timing verdicts,build/checks/1.6/flat,2026-12-27 13:35:19 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,7afb68425b5a9ef1dafd2fa09b8ab82fccf57b68b5cfef70339fad3ae2874fd7
scan/scan_chains.txt,1.6,rfu_bank rfu_frontend rfu_top,rfu_bank_hold_recovery rfu_frontend_hold_recovery rfu_top_hold_recovery,scan chain lengths and ends,build/handoff-work/1.6/scan,2026-12-27 13:35:19 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,ca57b3e02b65fbaf93cad38ab0c24ebaf3580c1be212ed184b83e21ec2c5e5ac
