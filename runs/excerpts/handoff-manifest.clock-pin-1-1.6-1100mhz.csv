file,release,level,signoff_run,run,source,built,commit,tree,sha256
gds/rfu_top.gds,1.6-1100mhz,rfu_top,rfu_top_1100mhz_hold_recovery,layout flow with the partitions merged,build/part_1100mhz_hold_recovery/rfu_top/pnr/results/asap7/rfu_top/spare_cells/6_final.gds,2026-12-27 11:40:20 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,002e43c2619f8eae8f8f481bab500cb47a1bfaa9e1c2b97c7925c674b13555d1
netlist/rfu_bank.v,1.6-1100mhz,rfu_bank,rfu_bank_1100mhz_hold_recovery,"layout flow, variant spare_cells",build/part_1100mhz_hold_recovery/rfu_bank/pnr/results/asap7/rfu_bank/spare_cells/6_final.v,2026-12-27 10:46:06 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,8999ffefb3fcbd8a128cfa5097eba7be689e5459e8ab5f3cf8182e84034298e4
netlist/rfu_frontend.v,1.6-1100mhz,rfu_frontend,rfu_frontend_1100mhz_hold_recovery,"layout flow, variant spare_cells",build/part_1100mhz_hold_recovery/rfu_frontend/pnr/results/asap7/rfu_frontend/spare_cells/6_final.v,2026-12-27 10:47:33 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,46d81b25393d2b0cfe95ce21e79464d995b77a8da9675ea5306c8d26e904c878
netlist/rfu_top.v,1.6-1100mhz,rfu_top,rfu_top_1100mhz_hold_recovery,"layout flow, variant spare_cells",build/part_1100mhz_hold_recovery/rfu_top/pnr/results/asap7/rfu_top/spare_cells/6_final.v,2026-12-27 11:40:03 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,eb71cc0f3e50b5e2edbcffb1e820f93ce6602f918e732769a2d74dc66d38895e
lef/rfu_bank.lef,1.6-1100mhz,rfu_bank,rfu_bank_1100mhz_hold_recovery,layout views,build/part_1100mhz_hold_recovery/eco/spare_cells/rfu_bank/views/rfu_bank.lef,2026-12-27 10:46:21 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,36038da24d41d87f9b81ad6bf761b35d4a05e82c98ca812a8b3e9e9974b51e6e
lib/rfu_bank_slow.lib,1.6-1100mhz,rfu_bank,rfu_bank_1100mhz_hold_recovery,layout views,build/part_1100mhz_hold_recovery/eco/spare_cells/rfu_bank/views/rfu_bank_slow.lib,2026-12-27 10:46:21 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,05bcdc1b8076f28b9ecc439a47c0023be71494424f56b97091394bdeedc2fa06
lib/rfu_bank_fast.lib,1.6-1100mhz,rfu_bank,rfu_bank_1100mhz_hold_recovery,layout views,build/part_1100mhz_hold_recovery/eco/spare_cells/rfu_bank/views/rfu_bank_fast.lib,2026-12-27 10:46:21 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,af85c9b72405628c106bf482345f15454783bdd77d9cc9cc329834d464994e8b
lef/rfu_frontend.lef,1.6-1100mhz,rfu_frontend,rfu_frontend_1100mhz_hold_recovery,layout views,build/part_1100mhz_hold_recovery/eco/spare_cells/rfu_frontend/views/rfu_frontend.lef,2026-12-27 10:47:45 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,6adea7820a43a3f843d8f620c51d0e28837c76933dbb0c89ad4ea0fbd4fc9ba7
lib/rfu_frontend_slow.lib,1.6-1100mhz,rfu_frontend,rfu_frontend_1100mhz_hold_recovery,layout views,build/part_1100mhz_hold_recovery/eco/spare_cells/rfu_frontend/views/rfu_frontend_slow.lib,2026-12-27 10:47:45 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,19e2c7018b1543d6f7402c5741cacb4b4be30eb257ef54081da58921a3421322
lib/rfu_frontend_fast.lib,1.6-1100mhz,rfu_frontend,rfu_frontend_1100mhz_hold_recovery,layout views,build/part_1100mhz_hold_recovery/eco/spare_cells/rfu_frontend/views/rfu_frontend_fast.lib,2026-12-27 10:47:45 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,f3bfcc860103b23a48a98caf93edeae40103fbdc80b26c42be479140dda6198e
lef/rfu_top.lef,1.6-1100mhz,rfu_top,rfu_top_1100mhz_hold_recovery,layout views,build/part_1100mhz_hold_recovery/eco/spare_cells/rfu_top/views/rfu_top.lef,2026-12-27 13:36:02 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,f45a46da9e021ea61fb96bdf3761b0629a4df1f7e83cb28bae052ba7671d2cc0
lib/rfu_top_slow.lib,1.6-1100mhz,rfu_top,rfu_top_1100mhz_hold_recovery,layout views,build/part_1100mhz_hold_recovery/eco/spare_cells/rfu_top/views/rfu_top_slow.lib,2026-12-27 13:36:02 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,7ea5139e2715bf0e6b9580a0b2af99d5c44150f136de446b036de4fbac22be7b
lib/rfu_top_fast.lib,1.6-1100mhz,rfu_top,rfu_top_1100mhz_hold_recovery,layout views,build/part_1100mhz_hold_recovery/eco/spare_cells/rfu_top/views/rfu_top_fast.lib,2026-12-27 13:36:02 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,3ce6b76fa9eeb2ef44c5b16b9b139b48cb8b9fc6a8c2eb3ad678b39402a1942f
lib/rfu_bank_typical.lib,1.6-1100mhz,rfu_bank,rfu_bank_1100mhz_hold_recovery,typical views written for the top,build/part_1100mhz_hold_recovery/eco/spare_cells/rfu_bank/views/rfu_bank_typical.lib,2026-12-27 10:46:24 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,b618602937467a7ffccf1699316bc37c64518f52bc63f21d4ec14117329fa5f4
lib/rfu_frontend_typical.lib,1.6-1100mhz,rfu_frontend,rfu_frontend_1100mhz_hold_recovery,typical views written for the top,build/part_1100mhz_hold_recovery/eco/spare_cells/rfu_frontend/views/rfu_frontend_typical.lib,2026-12-27 10:47:46 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,877635cbeaf97ab0072ae0db876ec226543e77cc0b1ac276507da0240a4b1a15
spef/rfu_bank.FF.spef,1.6-1100mhz,rfu_bank,rfu_bank_1100mhz_hold_recovery,sign-off extraction (PASS),build/signoff/rfu_bank_1100mhz_hold_recovery/parasitics/FF.spef,2026-12-27 11:22:00 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,33eaefb8338237a3aaad9264cf94c76bd5861d7b9d6ba652664699c5074c27b7
spef/rfu_bank.SS.spef,1.6-1100mhz,rfu_bank,rfu_bank_1100mhz_hold_recovery,sign-off extraction (PASS),build/signoff/rfu_bank_1100mhz_hold_recovery/parasitics/SS.spef,2026-12-27 11:22:00 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,33eaefb8338237a3aaad9264cf94c76bd5861d7b9d6ba652664699c5074c27b7
spef/rfu_bank.TT.spef,1.6-1100mhz,rfu_bank,rfu_bank_1100mhz_hold_recovery,sign-off extraction (PASS),build/signoff/rfu_bank_1100mhz_hold_recovery/parasitics/TT.spef,2026-12-27 11:22:00 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,33eaefb8338237a3aaad9264cf94c76bd5861d7b9d6ba652664699c5074c27b7
spef/rfu_frontend.FF.spef,1.6-1100mhz,rfu_frontend,rfu_frontend_1100mhz_hold_recovery,sign-off extraction (PASS),build/signoff/rfu_frontend_1100mhz_hold_recovery/parasitics/FF.spef,2026-12-27 11:21:56 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,bc974a56acd8ee57633fc6e6d7e73865864b1a845fac53c5ea73247c58b7111d
spef/rfu_frontend.SS.spef,1.6-1100mhz,rfu_frontend,rfu_frontend_1100mhz_hold_recovery,sign-off extraction (PASS),build/signoff/rfu_frontend_1100mhz_hold_recovery/parasitics/SS.spef,2026-12-27 11:21:56 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,bc974a56acd8ee57633fc6e6d7e73865864b1a845fac53c5ea73247c58b7111d
spef/rfu_frontend.TT.spef,1.6-1100mhz,rfu_frontend,rfu_frontend_1100mhz_hold_recovery,sign-off extraction (PASS),build/signoff/rfu_frontend_1100mhz_hold_recovery/parasitics/TT.spef,2026-12-27 11:21:56 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,bc974a56acd8ee57633fc6e6d7e73865864b1a845fac53c5ea73247c58b7111d
spef/rfu_top.FF.spef,1.6-1100mhz,rfu_top,rfu_top_1100mhz_hold_recovery,sign-off extraction (PASS),build/signoff/rfu_top_1100mhz_hold_recovery/parasitics/FF.spef,2026-12-27 11:45:21 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,8ba2344b95721767e47e8f8d847f03c7a1c6ed5267eb05912c0207b9ff119074
spef/rfu_top.SS.spef,1.6-1100mhz,rfu_top,rfu_top_1100mhz_hold_recovery,sign-off extraction (PASS),build/signoff/rfu_top_1100mhz_hold_recovery/parasitics/SS.spef,2026-12-27 11:45:21 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,8ba2344b95721767e47e8f8d847f03c7a1c6ed5267eb05912c0207b9ff119074
spef/rfu_top.TT.spef,1.6-1100mhz,rfu_top,rfu_top_1100mhz_hold_recovery,sign-off extraction (PASS),build/signoff/rfu_top_1100mhz_hold_recovery/parasitics/TT.spef,2026-12-27 11:45:21 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,8ba2344b95721767e47e8f8d847f03c7a1c6ed5267eb05912c0207b9ff119074
sdc/rfu_bank.func.sdc,1.6-1100mhz,rfu_bank,rfu_bank_1100mhz_hold_recovery,constraints,constraints/rfu_bank_1100mhz_hold_recovery.func.sdc,2026-12-27 10:30:05 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,161c752ea9a8542d6b3a20c823af0593b21241df8d9ab0fffded399f971f00c5
sdc/rfu_bank.shift.sdc,1.6-1100mhz,rfu_bank,rfu_bank_1100mhz_hold_recovery,constraints,constraints/rfu_bank_1100mhz_hold_recovery.shift.sdc,2026-12-27 10:30:05 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,1b0e49d9558aeefac7c5a31d6af596240097b64011e91bcb4d2451f5d49a41e8
sdc/rfu_frontend.func.sdc,1.6-1100mhz,rfu_frontend,rfu_frontend_1100mhz_hold_recovery,constraints,constraints/rfu_frontend_1100mhz_hold_recovery.func.sdc,2026-12-27 10:30:05 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,6d162c42837b3693271dfe80ee80ff830040b52e3459aca4d739c01a1a349678
sdc/rfu_frontend.shift.sdc,1.6-1100mhz,rfu_frontend,rfu_frontend_1100mhz_hold_recovery,constraints,constraints/rfu_frontend_1100mhz_hold_recovery.shift.sdc,2026-12-27 10:30:05 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,a617c4ee386c8c64ef53e0f0d84f2da429de33672d896b74c78ee093914451c8
sdc/rfu_top.func.sdc,1.6-1100mhz,rfu_top,rfu_top_1100mhz_hold_recovery,constraints,constraints/rfu_top_1100mhz_hold_recovery.func.sdc,2026-12-27 10:30:05 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,8b803d57bdb1d1c07c8fdd788c8b6ca0234af167cfe88aaaa3507a4e41a3ef1c
sdc/rfu_top.shift.sdc,1.6-1100mhz,rfu_top,rfu_top_1100mhz_hold_recovery,constraints,constraints/rfu_top_1100mhz_hold_recovery.shift.sdc,2026-12-27 10:30:05 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,0762e938aacb4bf9441d325767e0f57d40f41071e89efe0c05922dda87fc9d88
sdc/port_budgets.csv,1.6-1100mhz,rfu_bank rfu_frontend,rfu_bank_1100mhz_hold_recovery rfu_frontend_1100mhz_hold_recovery,port budgets from the SDC,build/handoff-work/1.6-1100mhz/port_budgets.csv,2026-12-27 13:36:40 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,17c19512ed55e16ad38d0914daa450e5579d24d8f04d4b797de932a161b15e0c
timing/flat.func.slow.rpt,1.6-1100mhz,rfu_top,rfu_top_1100mhz_hold_recovery,flat timing FAIL (setup 24.6 ps and hold 27.0 ps),build/checks/1.6-1100mhz/flat/func.slow.rpt,2026-12-27 13:36:14 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,7633d3db354ab9458b48b0a538dfa51b7a0f4499efb6236f90b2d1c1c789cf53
timing/flat.func.fast.rpt,1.6-1100mhz,rfu_top,rfu_top_1100mhz_hold_recovery,flat timing PASS (setup 197.7 ps and hold 10.3 ps),build/checks/1.6-1100mhz/flat/func.fast.rpt,2026-12-27 13:36:20 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,9a9f8e5f0220c9ad8ca00213f4e1229e8b65663d06bd89314b526f9f17e9aedd
timing/flat.shift.slow.rpt,1.6-1100mhz,rfu_top,rfu_top_1100mhz_hold_recovery,flat timing PASS (setup 6958.3 ps and hold 27.0 ps),build/checks/1.6-1100mhz/flat/shift.slow.rpt,2026-12-27 13:36:25 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,53b62c059db4178f5e7b28dd4174b484321f0b6bee251ad83d96376262f60fa8
timing/flat.shift.fast.rpt,1.6-1100mhz,rfu_top,rfu_top_1100mhz_hold_recovery,flat timing PASS (setup 7449.5 ps and hold 10.3 ps),build/checks/1.6-1100mhz/flat/shift.fast.rpt,2026-12-27 13:36:31 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,1e7fbc059e151ddafbd2beebb7cda9e165117679f6de8bc3fe73344c5b07a8dc
spares/spare_cells_rfu_bank.csv,1.6-1100mhz,rfu_bank,rfu_bank_1100mhz_hold_recovery,spare-cell check (PASS),build/checks/1.6-1100mhz/spare/spare_cells_rfu_bank.csv,2026-12-27 13:36:04 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,ec52ffba6b6d765df875fc4def0d535de4db0ff04feaa25ca640a6bfa9d7f282
spares/spare_cells_rfu_frontend.csv,1.6-1100mhz,rfu_frontend,rfu_frontend_1100mhz_hold_recovery,spare-cell check (PASS),build/checks/1.6-1100mhz/spare/spare_cells_rfu_frontend.csv,2026-12-27 13:36:05 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,c1fefa90dc8ef569d0e0d2a659cce319e58accfaf22d8d9e0a00e73d5f411c9a
spares/spare_cells_rfu_top.csv,1.6-1100mhz,rfu_top,rfu_top_1100mhz_hold_recovery,spare-cell check (PASS),build/checks/1.6-1100mhz/spare/spare_cells_rfu_top.csv,2026-12-27 13:36:07 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,fd315ad0124d869c6bf0481adbc71abbd0373a5c94181d7da214a8fc04dc1749
scan/scan_chains_rfu_bank.csv,1.6-1100mhz,rfu_bank,rfu_bank_1100mhz_hold_recovery,"scan chains of the final netlist (chain 0 1703, chain 1 1704 flops)",build/handoff-work/1.6-1100mhz/scan/scan_chains_rfu_bank.csv,2026-12-27 13:36:38 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,707f57383771e6af29ed6cacc4c5fcceae54615fd20a2617663fcd7af472aa7f
scan/scan_chains_rfu_frontend.csv,1.6-1100mhz,rfu_frontend,rfu_frontend_1100mhz_hold_recovery,"scan chains of the final netlist (chain 0 376, chain 1 376, chain 2 376, chain 3 376 flops)",build/handoff-work/1.6-1100mhz/scan/scan_chains_rfu_frontend.csv,2026-12-27 13:36:39 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,66f8e4bc7e82e8976a1c0ec387ed2869e55ddaa9171e831b75b9367e55c7d41c
scan/scan_chains_rfu_top.csv,1.6-1100mhz,rfu_top,rfu_top_1100mhz_hold_recovery,"scan chains of the final netlist (chain 0 1169, chain 1 1169 flops)",build/handoff-work/1.6-1100mhz/scan/scan_chains_rfu_top.csv,2026-12-27 13:36:40 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,5c32b513ae8d01c08a50db6e7b8b169f1abed1344ff416796dba065efee61edb
workload/workload.final.log,1.6-1100mhz,rfu_top,rfu_top_1100mhz_hold_recovery,workload simulation,build/workload/1.6-1100mhz/workload.final.log,2026-12-27 13:36:37 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,47015e666f01573b13fa8ebe0755a4c5281022c3b979e6c406cd24a6397f03ab
timing/flat_timing.txt,1.6-1100mhz,rfu_top,rfu_top_1100mhz_hold_recovery,flat timing verdicts,build/checks/1.6-1100mhz/flat,2026-12-27 13:36:41 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,45e30817e9b9e4b787826dcdf94c32f6d6375536a41dbb7ad6ab23458cc49355
scan/scan_chains.txt,1.6-1100mhz,rfu_bank rfu_frontend rfu_top,rfu_bank_1100mhz_hold_recovery rfu_frontend_1100mhz_hold_recovery rfu_top_1100mhz_hold_recovery,scan chain lengths and ends,build/handoff-work/1.6-1100mhz/scan,2026-12-27 13:36:41 UTC,12f984def611b5c54a81a73827da8bf2d37cffb2,clean,2d4291796d28f9fcac59671db3152615dd753cc6a8a698f54b724063f19dc32f
