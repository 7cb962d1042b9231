file,release,level,signoff_run,run,source,built,commit,tree,sha256
gds/rfu_top.gds,1.6,rfu_top,rfu_top_hold_recovery,layout flow with the partitions merged,build/part_hold_recovery/rfu_top/pnr/results/asap7/rfu_top/spare_cells/6_final.gds,2026-12-26 18:28:20 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,883136d3da8f21a43871ee7ae2bb541cc56dca71bb8139629eaf3894c5e96c91
netlist/rfu_bank.v,1.6,rfu_bank,rfu_bank_hold_recovery,"layout flow, variant spare_cells",build/part_hold_recovery/rfu_bank/pnr/results/asap7/rfu_bank/spare_cells/6_final.v,2026-12-26 18:26:12 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,865a6165724dc07da101254804e8c8564f8eb47e334963f3f916c8f5115d8963
netlist/rfu_frontend.v,1.6,rfu_frontend,rfu_frontend_hold_recovery,"layout flow, variant spare_cells",build/part_hold_recovery/rfu_frontend/pnr/results/asap7/rfu_frontend/spare_cells/6_final.v,2026-12-26 18:27:04 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,4aabdb3b87f0997b54c98165a373ed90e037ea3f300fe4e06b6d7bf3731e5873
netlist/rfu_top.v,1.6,rfu_top,rfu_top_hold_recovery,"layout flow, variant spare_cells",build/part_hold_recovery/rfu_top/pnr/results/asap7/rfu_top/spare_cells/6_final.v,2026-12-26 18:28:10 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,96f00ba34d0d450e31f11b489ac62c92376a7d1f5fb4bc115650b2e7d2ff3a06
lef/rfu_bank.lef,1.6,rfu_bank,rfu_bank_hold_recovery,layout views,build/part_hold_recovery/eco/spare_cells/rfu_bank/views/rfu_bank.lef,2026-12-26 18:26:22 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,36038da24d41d87f9b81ad6bf761b35d4a05e82c98ca812a8b3e9e9974b51e6e
lib/rfu_bank_slow.lib,1.6,rfu_bank,rfu_bank_hold_recovery,layout views,build/part_hold_recovery/eco/spare_cells/rfu_bank/views/rfu_bank_slow.lib,2026-12-26 18:26:22 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,e52d0e333ede51901e20262bd8346d32e5b9a0bde4acf6b266445f03e78de70d
lib/rfu_bank_fast.lib,1.6,rfu_bank,rfu_bank_hold_recovery,layout views,build/part_hold_recovery/eco/spare_cells/rfu_bank/views/rfu_bank_fast.lib,2026-12-26 18:26:22 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,5df10b090e4668a00059b9148c31d985bb0453fd2d1ed7a3cfe256af129495cb
lef/rfu_frontend.lef,1.6,rfu_frontend,rfu_frontend_hold_recovery,layout views,build/part_hold_recovery/eco/spare_cells/rfu_frontend/views/rfu_frontend.lef,2026-12-26 18:27:11 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,6adea7820a43a3f843d8f620c51d0e28837c76933dbb0c89ad4ea0fbd4fc9ba7
lib/rfu_frontend_slow.lib,1.6,rfu_frontend,rfu_frontend_hold_recovery,layout views,build/part_hold_recovery/eco/spare_cells/rfu_frontend/views/rfu_frontend_slow.lib,2026-12-26 18:27:11 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,f612c0e9d6dd810ea8dd099b9d58f7a543ec83668f5b579fbccacf3a3ef6f703
lib/rfu_frontend_fast.lib,1.6,rfu_frontend,rfu_frontend_hold_recovery,layout views,build/part_hold_recovery/eco/spare_cells/rfu_frontend/views/rfu_frontend_fast.lib,2026-12-26 18:27:11 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,0e20dc524a8e9c296de508d92ccc2a55759b9c125eb46e9068bf6f8bce24a3bb
lef/rfu_top.lef,1.6,rfu_top,rfu_top_hold_recovery,layout views,build/part_hold_recovery/eco/spare_cells/rfu_top/views/rfu_top.lef,2026-12-26 19:57:08 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,f45a46da9e021ea61fb96bdf3761b0629a4df1f7e83cb28bae052ba7671d2cc0
lib/rfu_top_slow.lib,1.6,rfu_top,rfu_top_hold_recovery,layout views,build/part_hold_recovery/eco/spare_cells/rfu_top/views/rfu_top_slow.lib,2026-12-26 19:57:08 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,3dfe9e7feeb4a94ae89dabfa16050bf3da170cbcd72a52041abc44ed15aa8992
lib/rfu_top_fast.lib,1.6,rfu_top,rfu_top_hold_recovery,layout views,build/part_hold_recovery/eco/spare_cells/rfu_top/views/rfu_top_fast.lib,2026-12-26 19:57:08 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,0bebe8af186a644ccee04d3c904f515f702beed38d5c2c012588023ab2a86ce4
lib/rfu_bank_typical.lib,1.6,rfu_bank,rfu_bank_hold_recovery,typical views written for the top,build/part_hold_recovery/eco/spare_cells/rfu_bank/views/rfu_bank_typical.lib,2026-12-26 18:26:24 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,d8968b50ec2eaf8704a1834c104ef048f3f9fe3f82805164ce2a9eeca4512c99
lib/rfu_frontend_typical.lib,1.6,rfu_frontend,rfu_frontend_hold_recovery,typical views written for the top,build/part_hold_recovery/eco/spare_cells/rfu_frontend/views/rfu_frontend_typical.lib,2026-12-26 18:27:13 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,4aed5e35136a79508c74b7f2589be3a925c663f4d5f557a40b082cfda62ab4bb
spef/rfu_bank.FF.spef,1.6,rfu_bank,rfu_bank_hold_recovery,sign-off extraction (PASS),build/signoff/rfu_bank_hold_recovery/parasitics/FF.spef,2026-12-26 18:33:56 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,cc7b873d3880868942e1d2e5ac37b3d979f7617677d1c3d6a2f81e98a889fbd2
spef/rfu_bank.SS.spef,1.6,rfu_bank,rfu_bank_hold_recovery,sign-off extraction (PASS),build/signoff/rfu_bank_hold_recovery/parasitics/SS.spef,2026-12-26 18:33:56 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,cc7b873d3880868942e1d2e5ac37b3d979f7617677d1c3d6a2f81e98a889fbd2
spef/rfu_bank.TT.spef,1.6,rfu_bank,rfu_bank_hold_recovery,sign-off extraction (PASS),build/signoff/rfu_bank_hold_recovery/parasitics/TT.spef,2026-12-26 18:33:56 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,cc7b873d3880868942e1d2e5ac37b3d979f7617677d1c3d6a2f81e98a889fbd2
spef/rfu_frontend.FF.spef,1.6,rfu_frontend,rfu_frontend_hold_recovery,sign-off extraction (PASS),build/signoff/rfu_frontend_hold_recovery/parasitics/FF.spef,2026-12-26 18:33:52 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,185bb47373357e117c668c35c0f7f406e65a414386216cda11624acae63279fc
spef/rfu_frontend.SS.spef,1.6,rfu_frontend,rfu_frontend_hold_recovery,sign-off extraction (PASS),build/signoff/rfu_frontend_hold_recovery/parasitics/SS.spef,2026-12-26 18:33:52 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,185bb47373357e117c668c35c0f7f406e65a414386216cda11624acae63279fc
spef/rfu_frontend.TT.spef,1.6,rfu_frontend,rfu_frontend_hold_recovery,sign-off extraction (PASS),build/signoff/rfu_frontend_hold_recovery/parasitics/TT.spef,2026-12-26 18:33:52 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,185bb47373357e117c668c35c0f7f406e65a414386216cda11624acae63279fc
spef/rfu_top.FF.spef,1.6,rfu_top,rfu_top_hold_recovery,sign-off extraction (PASS),build/signoff/rfu_top_hold_recovery/parasitics/FF.spef,2026-12-26 19:27:08 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,01416090acc1922abc480f0fb52641a8e4c9c33a6934db3e50ea2d1b1b5270a0
spef/rfu_top.SS.spef,1.6,rfu_top,rfu_top_hold_recovery,sign-off extraction (PASS),build/signoff/rfu_top_hold_recovery/parasitics/SS.spef,2026-12-26 19:27:08 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,01416090acc1922abc480f0fb52641a8e4c9c33a6934db3e50ea2d1b1b5270a0
spef/rfu_top.TT.spef,1.6,rfu_top,rfu_top_hold_recovery,sign-off extraction (PASS),build/signoff/rfu_top_hold_recovery/parasitics/TT.spef,2026-12-26 19:27:08 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,01416090acc1922abc480f0fb52641a8e4c9c33a6934db3e50ea2d1b1b5270a0
sdc/rfu_bank.func.sdc,1.6,rfu_bank,rfu_bank_hold_recovery,constraints,constraints/rfu_bank_hold_recovery.func.sdc,2026-12-26 18:21:04 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,ff079e07bbc5803336dd7cdbc92d6fa6a140e9953fe4350dbad1883700de0a60
sdc/rfu_bank.shift.sdc,1.6,rfu_bank,rfu_bank_hold_recovery,constraints,constraints/rfu_bank_hold_recovery.shift.sdc,2026-12-26 18:21:04 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,f5092676f8a245fa09ada24f9aaa8bde2c181572542c9169cc02b5279626004f
sdc/rfu_frontend.func.sdc,1.6,rfu_frontend,rfu_frontend_hold_recovery,constraints,constraints/rfu_frontend_hold_recovery.func.sdc,2026-12-26 18:21:04 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,abedfec4f90beb878ea4422eb0a7e234219d27c42666ce4d2d43ef9d93041c2a
sdc/rfu_frontend.shift.sdc,1.6,rfu_frontend,rfu_frontend_hold_recovery,constraints,constraints/rfu_frontend_hold_recovery.shift.sdc,2026-12-26 18:21:04 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,e2e6e555e3017151469ea3d28d153e4ec4e040644abf0cd2abfc353d4f4a0394
sdc/rfu_top.func.sdc,1.6,rfu_top,rfu_top_hold_recovery,constraints,constraints/rfu_top_hold_recovery.func.sdc,2026-12-26 18:21:04 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,a777cdfb3b15a33492df1ddc436553aa047e75474230348b10024d886a0e20c5
sdc/rfu_top.shift.sdc,1.6,rfu_top,rfu_top_hold_recovery,constraints,constraints/rfu_top_hold_recovery.shift.sdc,2026-12-26 18:21:04 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,53bd5146b7bba65312824360de53ccd9e64798b946d577e693344e80a8ad67c7
sdc/port_budgets.csv,1.6,rfu_bank rfu_frontend,rfu_bank_hold_recovery rfu_frontend_hold_recovery,port budgets from the SDC,build/handoff-work/1.6/port_budgets.csv,2026-12-26 19:57:28 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,ae63402ee97c1cbaa719b3d82ff31aa23e9a04bfe36f34262212cb9b40428af8
timing/flat.func.slow.rpt,1.6,rfu_top,rfu_top_hold_recovery,flat timing FAIL (setup 79.4 ps and hold 33.1 ps),build/checks/1.6/flat/func.slow.rpt,2026-12-26 19:57:14 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,32ac612da38fabf481673396a459f70d7939ed43c41deec2648022c5bf44d42e
timing/flat.func.fast.rpt,1.6,rfu_top,rfu_top_hold_recovery,flat timing PASS (setup 261.8 ps and hold 12.0 ps),build/checks/1.6/flat/func.fast.rpt,2026-12-26 19:57:17 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,97d3f18ee77ccd26d584cd29cb24efa3d8d431f177bb72089298dac8afe5276e
timing/flat.shift.slow.rpt,1.6,rfu_top,rfu_top_hold_recovery,flat timing FAIL (setup 6776.9 ps and hold 33.1 ps),build/checks/1.6/flat/shift.slow.rpt,2026-12-26 19:57:20 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,6d89ee340067ff6f631cf066a873d2be4ce1130121cdf3ead0ca3367911e1002
timing/flat.shift.fast.rpt,1.6,rfu_top,rfu_top_hold_recovery,flat timing PASS (setup 7370.1 ps and hold 12.0 ps),build/checks/1.6/flat/shift.fast.rpt,2026-12-26 19:57:24 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,841d512e9dd225b58323420e33b4b35bbd728be7ffd942c428d5fa97bfba8dff
spares/spare_cells_rfu_bank.csv,1.6,rfu_bank,rfu_bank_hold_recovery,spare-cell check (PASS),build/checks/1.6/spare/spare_cells_rfu_bank.csv,2026-12-26 19:57:09 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,75e8dcc97623bcc9f623ce8509468192511bd92acffbc4f402c45548efda0711
spares/spare_cells_rfu_frontend.csv,1.6,rfu_frontend,rfu_frontend_hold_recovery,spare-cell check (PASS),build/checks/1.6/spare/spare_cells_rfu_frontend.csv,2026-12-26 19:57:09 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,515e3f1b228ec67244256be5465782248527795f9e669a8c134fc8ac1e2b2c84
spares/spare_cells_rfu_top.csv,1.6,rfu_top,rfu_top_hold_recovery,spare-cell check (PASS),build/checks/1.6/spare/spare_cells_rfu_top.csv,2026-12-26 19:57:10 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,a8288d6a42de9922ee60c6015628bac2bce75dcea1bb1eb569ebe7a975773cfb
scan/scan_chains_rfu_bank.csv,1.6,rfu_bank,rfu_bank_hold_recovery,"scan chains of the final netlist (chain 0 1703, chain 1 1704 flops)",build/handoff-work/1.6/scan/scan_chains_rfu_bank.csv,2026-12-26 19:57:27 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,0020226f753465d4b2d76935b2c8626345d04b4f448c1df59a537de5edf043da
scan/scan_chains_rfu_frontend.csv,1.6,rfu_frontend,rfu_frontend_hold_recovery,"scan chains of the final netlist (chain 0 376, chain 1 376, chain 2 376, chain 3 376 flops)",build/handoff-work/1.6/scan/scan_chains_rfu_frontend.csv,2026-12-26 19:57:28 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,404868d5f06702b1df2151d913516628aa6fce99559c4d0f11f57fe28cb9cfbb
scan/scan_chains_rfu_top.csv,1.6,rfu_top,rfu_top_hold_recovery,"scan chains of the final netlist (chain 0 1169, chain 1 1169 flops)",build/handoff-work/1.6/scan/scan_chains_rfu_top.csv,2026-12-26 19:57:28 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,fdbc94701038c05eb942fff4a93e7dbe2ec72972488636e4eb51139ecf77e302
workload/workload.final.log,1.6,rfu_top,rfu_top_hold_recovery,workload simulation,build/workload/1.6/workload.final.log,2026-12-26 19:57:27 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,47015e666f01573b13fa8ebe0755a4c5281022c3b979e6c406cd24a6397f03ab
timing/flat_timing.txt,1.6,rfu_top,rfu_top_hold_recovery,flat timing verdicts,build/checks/1.6/flat,2026-12-26 19:57:29 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,e35afa71b99367b4c953b4eee3766e5d58ee9a534bfa518c066e2b7f13f68ffc
scan/scan_chains.txt,1.6,rfu_bank rfu_frontend rfu_top,rfu_bank_hold_recovery rfu_frontend_hold_recovery rfu_top_hold_recovery,scan chain lengths and ends,build/handoff-work/1.6/scan,2026-12-26 19:57:29 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,clean,ca57b3e02b65fbaf93cad38ab0c24ebaf3580c1be212ed184b83e21ec2c5e5ac
