file,release,level,signoff_run,run,source,built,commit,tree,sha256
gds/rfu_top.gds,1.6-1100mhz,rfu_top,rfu_top_1100mhz_hold_recovery,layout flow with the partitions merged,build/part_1100mhz_hold_recovery/rfu_top/pnr/results/asap7/rfu_top/spare_cells/6_final.gds,2026-12-26 19:51:31 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,dcb6f68df0a1506dc79f2aa0c6ec543704885c650d60e6a0090ef49ff0d3253f
netlist/rfu_bank.v,1.6-1100mhz,rfu_bank,rfu_bank_1100mhz_hold_recovery,"layout flow, variant spare_cells",build/part_1100mhz_hold_recovery/rfu_bank/pnr/results/asap7/rfu_bank/spare_cells/6_final.v,2026-12-26 18:29:19 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,8999ffefb3fcbd8a128cfa5097eba7be689e5459e8ab5f3cf8182e84034298e4
netlist/rfu_frontend.v,1.6-1100mhz,rfu_frontend,rfu_frontend_1100mhz_hold_recovery,"layout flow, variant spare_cells",build/part_1100mhz_hold_recovery/rfu_frontend/pnr/results/asap7/rfu_frontend/spare_cells/6_final.v,2026-12-26 19:50:12 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,46d81b25393d2b0cfe95ce21e79464d995b77a8da9675ea5306c8d26e904c878
netlist/rfu_top.v,1.6-1100mhz,rfu_top,rfu_top_1100mhz_hold_recovery,"layout flow, variant spare_cells",build/part_1100mhz_hold_recovery/rfu_top/pnr/results/asap7/rfu_top/spare_cells/6_final.v,2026-12-26 19:51:21 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,f5655a547565234ef82f6cff4699f51eb26075e532361d3b12519acead4b4ea5
lef/rfu_bank.lef,1.6-1100mhz,rfu_bank,rfu_bank_1100mhz_hold_recovery,layout views,build/part_1100mhz_hold_recovery/eco/spare_cells/rfu_bank/views/rfu_bank.lef,2026-12-26 18:29:28 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,36038da24d41d87f9b81ad6bf761b35d4a05e82c98ca812a8b3e9e9974b51e6e
lib/rfu_bank_slow.lib,1.6-1100mhz,rfu_bank,rfu_bank_1100mhz_hold_recovery,layout views,build/part_1100mhz_hold_recovery/eco/spare_cells/rfu_bank/views/rfu_bank_slow.lib,2026-12-26 18:29:28 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,05bcdc1b8076f28b9ecc439a47c0023be71494424f56b97091394bdeedc2fa06
lib/rfu_bank_fast.lib,1.6-1100mhz,rfu_bank,rfu_bank_1100mhz_hold_recovery,layout views,build/part_1100mhz_hold_recovery/eco/spare_cells/rfu_bank/views/rfu_bank_fast.lib,2026-12-26 18:29:28 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,af85c9b72405628c106bf482345f15454783bdd77d9cc9cc329834d464994e8b
lef/rfu_frontend.lef,1.6-1100mhz,rfu_frontend,rfu_frontend_1100mhz_hold_recovery,layout views,build/part_1100mhz_hold_recovery/eco/spare_cells/rfu_frontend/views/rfu_frontend.lef,2026-12-26 19:50:19 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,6adea7820a43a3f843d8f620c51d0e28837c76933dbb0c89ad4ea0fbd4fc9ba7
lib/rfu_frontend_slow.lib,1.6-1100mhz,rfu_frontend,rfu_frontend_1100mhz_hold_recovery,layout views,build/part_1100mhz_hold_recovery/eco/spare_cells/rfu_frontend/views/rfu_frontend_slow.lib,2026-12-26 19:50:19 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,19e2c7018b1543d6f7402c5741cacb4b4be30eb257ef54081da58921a3421322
lib/rfu_frontend_fast.lib,1.6-1100mhz,rfu_frontend,rfu_frontend_1100mhz_hold_recovery,layout views,build/part_1100mhz_hold_recovery/eco/spare_cells/rfu_frontend/views/rfu_frontend_fast.lib,2026-12-26 19:50:19 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,f3bfcc860103b23a48a98caf93edeae40103fbdc80b26c42be479140dda6198e
lef/rfu_top.lef,1.6-1100mhz,rfu_top,rfu_top_1100mhz_hold_recovery,layout views,build/part_1100mhz_hold_recovery/eco/spare_cells/rfu_top/views/rfu_top.lef,2026-12-26 20:26:04 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,f45a46da9e021ea61fb96bdf3761b0629a4df1f7e83cb28bae052ba7671d2cc0
lib/rfu_top_slow.lib,1.6-1100mhz,rfu_top,rfu_top_1100mhz_hold_recovery,layout views,build/part_1100mhz_hold_recovery/eco/spare_cells/rfu_top/views/rfu_top_slow.lib,2026-12-26 20:26:04 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,03677fccdc0eaf4966998cd9bad562c78da397681a5526193a077b4cc7932d67
lib/rfu_top_fast.lib,1.6-1100mhz,rfu_top,rfu_top_1100mhz_hold_recovery,layout views,build/part_1100mhz_hold_recovery/eco/spare_cells/rfu_top/views/rfu_top_fast.lib,2026-12-26 20:26:04 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,8f03e0ecbea92c2304ef5e3423b1f61b6264c5f7080ac7b33d997548b42bccce
lib/rfu_bank_typical.lib,1.6-1100mhz,rfu_bank,rfu_bank_1100mhz_hold_recovery,typical views written for the top,build/part_1100mhz_hold_recovery/eco/spare_cells/rfu_bank/views/rfu_bank_typical.lib,2026-12-26 18:29:29 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,b618602937467a7ffccf1699316bc37c64518f52bc63f21d4ec14117329fa5f4
lib/rfu_frontend_typical.lib,1.6-1100mhz,rfu_frontend,rfu_frontend_1100mhz_hold_recovery,typical views written for the top,build/part_1100mhz_hold_recovery/eco/spare_cells/rfu_frontend/views/rfu_frontend_typical.lib,2026-12-26 19:50:21 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,877635cbeaf97ab0072ae0db876ec226543e77cc0b1ac276507da0240a4b1a15
spef/rfu_bank.FF.spef,1.6-1100mhz,rfu_bank,rfu_bank_1100mhz_hold_recovery,sign-off extraction (PASS),build/signoff/rfu_bank_1100mhz_hold_recovery/parasitics/FF.spef,2026-12-26 18:33:56 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,4dbced21038e73d1ff68623901344c32f4b67dcc36f2b1870136036759bbcf42
spef/rfu_bank.SS.spef,1.6-1100mhz,rfu_bank,rfu_bank_1100mhz_hold_recovery,sign-off extraction (PASS),build/signoff/rfu_bank_1100mhz_hold_recovery/parasitics/SS.spef,2026-12-26 18:33:56 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,4dbced21038e73d1ff68623901344c32f4b67dcc36f2b1870136036759bbcf42
spef/rfu_bank.TT.spef,1.6-1100mhz,rfu_bank,rfu_bank_1100mhz_hold_recovery,sign-off extraction (PASS),build/signoff/rfu_bank_1100mhz_hold_recovery/parasitics/TT.spef,2026-12-26 18:33:55 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,4dbced21038e73d1ff68623901344c32f4b67dcc36f2b1870136036759bbcf42
spef/rfu_frontend.FF.spef,1.6-1100mhz,rfu_frontend,rfu_frontend_1100mhz_hold_recovery,sign-off extraction (PASS),build/signoff/rfu_frontend_1100mhz_hold_recovery/parasitics/FF.spef,2026-12-26 19:54:22 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,34bae572fdcfff67a4cd73376bfd2169837f294795fae1328ae2940e3c47b1d4
spef/rfu_frontend.SS.spef,1.6-1100mhz,rfu_frontend,rfu_frontend_1100mhz_hold_recovery,sign-off extraction (PASS),build/signoff/rfu_frontend_1100mhz_hold_recovery/parasitics/SS.spef,2026-12-26 19:54:22 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,34bae572fdcfff67a4cd73376bfd2169837f294795fae1328ae2940e3c47b1d4
spef/rfu_frontend.TT.spef,1.6-1100mhz,rfu_frontend,rfu_frontend_1100mhz_hold_recovery,sign-off extraction (PASS),build/signoff/rfu_frontend_1100mhz_hold_recovery/parasitics/TT.spef,2026-12-26 19:54:21 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,34bae572fdcfff67a4cd73376bfd2169837f294795fae1328ae2940e3c47b1d4
spef/rfu_top.FF.spef,1.6-1100mhz,rfu_top,rfu_top_1100mhz_hold_recovery,sign-off extraction (PASS),build/signoff/rfu_top_1100mhz_hold_recovery/parasitics/FF.spef,2026-12-26 20:05:27 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,43b4e5009ea8bd147826194813230682b180c16c079dd7f465621b5df44137a4
spef/rfu_top.SS.spef,1.6-1100mhz,rfu_top,rfu_top_1100mhz_hold_recovery,sign-off extraction (PASS),build/signoff/rfu_top_1100mhz_hold_recovery/parasitics/SS.spef,2026-12-26 20:05:27 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,43b4e5009ea8bd147826194813230682b180c16c079dd7f465621b5df44137a4
spef/rfu_top.TT.spef,1.6-1100mhz,rfu_top,rfu_top_1100mhz_hold_recovery,sign-off extraction (PASS),build/signoff/rfu_top_1100mhz_hold_recovery/parasitics/TT.spef,2026-12-26 20:05:27 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,43b4e5009ea8bd147826194813230682b180c16c079dd7f465621b5df44137a4
sdc/rfu_bank.func.sdc,1.6-1100mhz,rfu_bank,rfu_bank_1100mhz_hold_recovery,constraints,constraints/rfu_bank_1100mhz_hold_recovery.func.sdc,2026-12-26 18:21:04 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,161c752ea9a8542d6b3a20c823af0593b21241df8d9ab0fffded399f971f00c5
sdc/rfu_bank.shift.sdc,1.6-1100mhz,rfu_bank,rfu_bank_1100mhz_hold_recovery,constraints,constraints/rfu_bank_1100mhz_hold_recovery.shift.sdc,2026-12-26 18:21:04 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,1b0e49d9558aeefac7c5a31d6af596240097b64011e91bcb4d2451f5d49a41e8
sdc/rfu_frontend.func.sdc,1.6-1100mhz,rfu_frontend,rfu_frontend_1100mhz_hold_recovery,constraints,constraints/rfu_frontend_1100mhz_hold_recovery.func.sdc,2026-12-26 18:21:04 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,6d162c42837b3693271dfe80ee80ff830040b52e3459aca4d739c01a1a349678
sdc/rfu_frontend.shift.sdc,1.6-1100mhz,rfu_frontend,rfu_frontend_1100mhz_hold_recovery,constraints,constraints/rfu_frontend_1100mhz_hold_recovery.shift.sdc,2026-12-26 18:21:04 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,a617c4ee386c8c64ef53e0f0d84f2da429de33672d896b74c78ee093914451c8
sdc/rfu_top.func.sdc,1.6-1100mhz,rfu_top,rfu_top_1100mhz_hold_recovery,constraints,constraints/rfu_top_1100mhz_hold_recovery.func.sdc,2026-12-26 18:21:04 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,8b803d57bdb1d1c07c8fdd788c8b6ca0234af167cfe88aaaa3507a4e41a3ef1c
sdc/rfu_top.shift.sdc,1.6-1100mhz,rfu_top,rfu_top_1100mhz_hold_recovery,constraints,constraints/rfu_top_1100mhz_hold_recovery.shift.sdc,2026-12-26 18:21:04 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,0762e938aacb4bf9441d325767e0f57d40f41071e89efe0c05922dda87fc9d88
sdc/port_budgets.csv,1.6-1100mhz,rfu_bank rfu_frontend,rfu_bank_1100mhz_hold_recovery rfu_frontend_1100mhz_hold_recovery,port budgets from the SDC,build/handoff-work/1.6-1100mhz/port_budgets.csv,2026-12-26 20:26:25 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,17c19512ed55e16ad38d0914daa450e5579d24d8f04d4b797de932a161b15e0c
timing/flat.func.slow.rpt,1.6-1100mhz,rfu_top,rfu_top_1100mhz_hold_recovery,flat timing FAIL (setup 51.3 ps and hold 24.4 ps),build/checks/1.6-1100mhz/flat/func.slow.rpt,2026-12-26 20:26:10 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,5e57db9bc55bfe81556029ef43ce93c88bdf10821ea6108b93d5f2b850234499
timing/flat.func.fast.rpt,1.6-1100mhz,rfu_top,rfu_top_1100mhz_hold_recovery,flat timing PASS (setup 203.1 ps and hold 10.1 ps),build/checks/1.6-1100mhz/flat/func.fast.rpt,2026-12-26 20:26:13 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,034ff6adeec0c2125f52596ae1273e68e09c41a9b30d3c324afef348065d7304
timing/flat.shift.slow.rpt,1.6-1100mhz,rfu_top,rfu_top_1100mhz_hold_recovery,flat timing FAIL (setup 6918.7 ps and hold 24.4 ps),build/checks/1.6-1100mhz/flat/shift.slow.rpt,2026-12-26 20:26:17 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,0291a72a0b049dfc4d746a7ab04f4ba79661bb702f994b15bea9b6d1931aa2d7
timing/flat.shift.fast.rpt,1.6-1100mhz,rfu_top,rfu_top_1100mhz_hold_recovery,flat timing PASS (setup 7431.9 ps and hold 10.1 ps),build/checks/1.6-1100mhz/flat/shift.fast.rpt,2026-12-26 20:26:20 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,888226937ff5b9931d956baa2aef9f61689e8eefbd9a341ac333f37c9e3dd3a8
spares/spare_cells_rfu_bank.csv,1.6-1100mhz,rfu_bank,rfu_bank_1100mhz_hold_recovery,spare-cell check (PASS),build/checks/1.6-1100mhz/spare/spare_cells_rfu_bank.csv,2026-12-26 20:26:05 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,ec52ffba6b6d765df875fc4def0d535de4db0ff04feaa25ca640a6bfa9d7f282
spares/spare_cells_rfu_frontend.csv,1.6-1100mhz,rfu_frontend,rfu_frontend_1100mhz_hold_recovery,spare-cell check (PASS),build/checks/1.6-1100mhz/spare/spare_cells_rfu_frontend.csv,2026-12-26 20:26:06 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,c1fefa90dc8ef569d0e0d2a659cce319e58accfaf22d8d9e0a00e73d5f411c9a
spares/spare_cells_rfu_top.csv,1.6-1100mhz,rfu_top,rfu_top_1100mhz_hold_recovery,spare-cell check (PASS),build/checks/1.6-1100mhz/spare/spare_cells_rfu_top.csv,2026-12-26 20:26:06 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,2fb15f44baf7be9ed1ed1ae09cee5e9bb8c3aa98b81290c6f31d4a7aa5027ad3
scan/scan_chains_rfu_bank.csv,1.6-1100mhz,rfu_bank,rfu_bank_1100mhz_hold_recovery,"scan chains of the final netlist (chain 0 1703, chain 1 1704 flops)",build/handoff-work/1.6-1100mhz/scan/scan_chains_rfu_bank.csv,2026-12-26 20:26:24 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,707f57383771e6af29ed6cacc4c5fcceae54615fd20a2617663fcd7af472aa7f
scan/scan_chains_rfu_frontend.csv,1.6-1100mhz,rfu_frontend,rfu_frontend_1100mhz_hold_recovery,"scan chains of the final netlist (chain 0 376, chain 1 376, chain 2 376, chain 3 376 flops)",build/handoff-work/1.6-1100mhz/scan/scan_chains_rfu_frontend.csv,2026-12-26 20:26:24 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,66f8e4bc7e82e8976a1c0ec387ed2869e55ddaa9171e831b75b9367e55c7d41c
scan/scan_chains_rfu_top.csv,1.6-1100mhz,rfu_top,rfu_top_1100mhz_hold_recovery,"scan chains of the final netlist (chain 0 1169, chain 1 1169 flops)",build/handoff-work/1.6-1100mhz/scan/scan_chains_rfu_top.csv,2026-12-26 20:26:25 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,806ca13342079429c5d8ac590adf3425742c4f36d4f013527a7d202b3982da6e
workload/workload.final.log,1.6-1100mhz,rfu_top,rfu_top_1100mhz_hold_recovery,workload simulation,build/workload/1.6-1100mhz/workload.final.log,2026-12-26 20:26:23 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,47015e666f01573b13fa8ebe0755a4c5281022c3b979e6c406cd24a6397f03ab
timing/flat_timing.txt,1.6-1100mhz,rfu_top,rfu_top_1100mhz_hold_recovery,flat timing verdicts,build/checks/1.6-1100mhz/flat,2026-12-26 20:26:25 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,56c28a7287a98deedca6baf7343887ea0147cddb45802e313390eae1695a5966
scan/scan_chains.txt,1.6-1100mhz,rfu_bank rfu_frontend rfu_top,rfu_bank_1100mhz_hold_recovery rfu_frontend_1100mhz_hold_recovery rfu_top_1100mhz_hold_recovery,scan chain lengths and ends,build/handoff-work/1.6-1100mhz/scan,2026-12-26 20:26:25 UTC,a21b82fa851b8d28c3efe55e43cd205323591904,modified,2d4291796d28f9fcac59671db3152615dd753cc6a8a698f54b724063f19dc32f
