file,release,level,signoff_run,run,source,built,commit,tree,sha256
gds/rfu_top.gds,1.4,rfu_top,rfu_top_1100mhz,layout flow with the partitions merged,build/grade_1100mhz/rfu_top/pnr/results/asap7/rfu_top/spare_cells/6_final.gds,2026-12-26 03:55:47 UTC,d69a699e6e274128c5737d91432e02177a7dfe50,clean,a35964572a3dd9a349bdfaa3129caa2ef7464cf85a8fab9255666f41a2bb6752
netlist/rfu_bank.v,1.4,rfu_bank,rfu_bank_1100mhz,"layout flow, variant spare_cells",build/grade_1100mhz/rfu_bank/pnr/results/asap7/rfu_bank/spare_cells/6_final.v,2026-12-26 03:53:28 UTC,d69a699e6e274128c5737d91432e02177a7dfe50,clean,f46f1b531f7d0d0a3bc6b32a60202a12f19a8bc31faa57b5d23731aef6604f76
netlist/rfu_frontend.v,1.4,rfu_frontend,rfu_frontend_1100mhz,"layout flow, variant spare_cells",build/grade_1100mhz/rfu_frontend/pnr/results/asap7/rfu_frontend/spare_cells/6_final.v,2026-12-26 03:54:25 UTC,d69a699e6e274128c5737d91432e02177a7dfe50,clean,94c68fb79a7ba29daeef4892cf03169001e4648009a809a151712bcd16a83d1d
netlist/rfu_top.v,1.4,rfu_top,rfu_top_1100mhz,"layout flow, variant spare_cells",build/grade_1100mhz/rfu_top/pnr/results/asap7/rfu_top/spare_cells/6_final.v,2026-12-26 03:55:37 UTC,d69a699e6e274128c5737d91432e02177a7dfe50,clean,7050acc4bbf4714c1857889f958d5a056dc6c4520d7a15dafae01a14d92276dd
lef/rfu_bank.lef,1.4,rfu_bank,rfu_bank_1100mhz,layout views,build/grade_1100mhz/eco/spare_cells/rfu_bank/views/rfu_bank.lef,2026-12-26 03:53:39 UTC,d69a699e6e274128c5737d91432e02177a7dfe50,clean,36038da24d41d87f9b81ad6bf761b35d4a05e82c98ca812a8b3e9e9974b51e6e
lib/rfu_bank_slow.lib,1.4,rfu_bank,rfu_bank_1100mhz,layout views,build/grade_1100mhz/eco/spare_cells/rfu_bank/views/rfu_bank_slow.lib,2026-12-26 03:53:39 UTC,d69a699e6e274128c5737d91432e02177a7dfe50,clean,8171749ccabb2b6ded32bfed21297a9f1005962d7ff8eaec024f0d3e163c9e4c
lib/rfu_bank_fast.lib,1.4,rfu_bank,rfu_bank_1100mhz,layout views,build/grade_1100mhz/eco/spare_cells/rfu_bank/views/rfu_bank_fast.lib,2026-12-26 03:53:39 UTC,d69a699e6e274128c5737d91432e02177a7dfe50,clean,18a164fa0a8fcd17c90cdd0fcf7d0cea779a2556f60745e78b55ca54d2c13830
lef/rfu_frontend.lef,1.4,rfu_frontend,rfu_frontend_1100mhz,layout views,build/grade_1100mhz/eco/spare_cells/rfu_frontend/views/rfu_frontend.lef,2026-12-26 03:54:33 UTC,d69a699e6e274128c5737d91432e02177a7dfe50,clean,6adea7820a43a3f843d8f620c51d0e28837c76933dbb0c89ad4ea0fbd4fc9ba7
lib/rfu_frontend_slow.lib,1.4,rfu_frontend,rfu_frontend_1100mhz,layout views,build/grade_1100mhz/eco/spare_cells/rfu_frontend/views/rfu_frontend_slow.lib,2026-12-26 03:54:33 UTC,d69a699e6e274128c5737d91432e02177a7dfe50,clean,5dcd3daa78a4514865f638baa1042f8c67d76482f65461579707c8fa3ccd5c7a
lib/rfu_frontend_fast.lib,1.4,rfu_frontend,rfu_frontend_1100mhz,layout views,build/grade_1100mhz/eco/spare_cells/rfu_frontend/views/rfu_frontend_fast.lib,2026-12-26 03:54:33 UTC,d69a699e6e274128c5737d91432e02177a7dfe50,clean,6a0d73311188d5b08678856ecb0c3dd97b9cbeea03488866964f7ca81b621fcc
lef/rfu_top.lef,1.4,rfu_top,rfu_top_1100mhz,layout views,build/grade_1100mhz/eco/spare_cells/rfu_top/views/rfu_top.lef,2026-12-26 04:44:54 UTC,d69a699e6e274128c5737d91432e02177a7dfe50,clean,f45a46da9e021ea61fb96bdf3761b0629a4df1f7e83cb28bae052ba7671d2cc0
lib/rfu_top_slow.lib,1.4,rfu_top,rfu_top_1100mhz,layout views,build/grade_1100mhz/eco/spare_cells/rfu_top/views/rfu_top_slow.lib,2026-12-26 04:44:54 UTC,d69a699e6e274128c5737d91432e02177a7dfe50,clean,05f3868fee05f74fb4546334e0e576974974314a7d85f8b35e125ede676b3c3c
lib/rfu_top_fast.lib,1.4,rfu_top,rfu_top_1100mhz,layout views,build/grade_1100mhz/eco/spare_cells/rfu_top/views/rfu_top_fast.lib,2026-12-26 04:44:54 UTC,d69a699e6e274128c5737d91432e02177a7dfe50,clean,e382dd23ef085ee828f55161d2f10785f167a903bc70f4ab2164a0aadeacaf74
lib/rfu_bank_typical.lib,1.4,rfu_bank,rfu_bank_1100mhz,typical views written for the top,build/grade_1100mhz/eco/spare_cells/rfu_bank/views/rfu_bank_typical.lib,2026-12-26 03:53:41 UTC,d69a699e6e274128c5737d91432e02177a7dfe50,clean,c32e69a4415e0a7d9fc20e86c7c24413725e01a330349bd9f4dd4c9278ce85ab
lib/rfu_frontend_typical.lib,1.4,rfu_frontend,rfu_frontend_1100mhz,typical views written for the top,build/grade_1100mhz/eco/spare_cells/rfu_frontend/views/rfu_frontend_typical.lib,2026-12-26 03:54:34 UTC,d69a699e6e274128c5737d91432e02177a7dfe50,clean,078868f07040562f7734287b7f1a0fb57b693f33b5bd562401366577fc59ac26
spef/rfu_bank.FF.spef,1.4,rfu_bank,rfu_bank_1100mhz,sign-off extraction (PASS),build/signoff/rfu_bank_1100mhz/parasitics/FF.spef,2026-12-26 03:55:58 UTC,d69a699e6e274128c5737d91432e02177a7dfe50,clean,e4bf5eb6b327a4a7ddcdc589704c90328d1e798d3a1585a319c98c74ffd7c413
spef/rfu_bank.SS.spef,1.4,rfu_bank,rfu_bank_1100mhz,sign-off extraction (PASS),build/signoff/rfu_bank_1100mhz/parasitics/SS.spef,2026-12-26 03:55:58 UTC,d69a699e6e274128c5737d91432e02177a7dfe50,clean,e4bf5eb6b327a4a7ddcdc589704c90328d1e798d3a1585a319c98c74ffd7c413
spef/rfu_bank.TT.spef,1.4,rfu_bank,rfu_bank_1100mhz,sign-off extraction (PASS),build/signoff/rfu_bank_1100mhz/parasitics/TT.spef,2026-12-26 03:55:58 UTC,d69a699e6e274128c5737d91432e02177a7dfe50,clean,e4bf5eb6b327a4a7ddcdc589704c90328d1e798d3a1585a319c98c74ffd7c413
spef/rfu_frontend.FF.spef,1.4,rfu_frontend,rfu_frontend_1100mhz,sign-off extraction (PASS),build/signoff/rfu_frontend_1100mhz/parasitics/FF.spef,2026-12-26 04:06:43 UTC,d69a699e6e274128c5737d91432e02177a7dfe50,clean,c1df436e1585346533591ee3877fcc264c3b0a4b04de6029d9cb27294b0b8e77
spef/rfu_frontend.SS.spef,1.4,rfu_frontend,rfu_frontend_1100mhz,sign-off extraction (PASS),build/signoff/rfu_frontend_1100mhz/parasitics/SS.spef,2026-12-26 04:06:43 UTC,d69a699e6e274128c5737d91432e02177a7dfe50,clean,c1df436e1585346533591ee3877fcc264c3b0a4b04de6029d9cb27294b0b8e77
spef/rfu_frontend.TT.spef,1.4,rfu_frontend,rfu_frontend_1100mhz,sign-off extraction (PASS),build/signoff/rfu_frontend_1100mhz/parasitics/TT.spef,2026-12-26 04:06:43 UTC,d69a699e6e274128c5737d91432e02177a7dfe50,clean,c1df436e1585346533591ee3877fcc264c3b0a4b04de6029d9cb27294b0b8e77
spef/rfu_top.FF.spef,1.4,rfu_top,rfu_top_1100mhz,sign-off extraction (PASS),build/signoff/rfu_top_1100mhz/parasitics/FF.spef,2026-12-26 04:17:16 UTC,d69a699e6e274128c5737d91432e02177a7dfe50,clean,dfd0aa68752b7b56255995a18b8c30967eac183eaa2c76ef6f91d156de694993
spef/rfu_top.SS.spef,1.4,rfu_top,rfu_top_1100mhz,sign-off extraction (PASS),build/signoff/rfu_top_1100mhz/parasitics/SS.spef,2026-12-26 04:17:16 UTC,d69a699e6e274128c5737d91432e02177a7dfe50,clean,dfd0aa68752b7b56255995a18b8c30967eac183eaa2c76ef6f91d156de694993
spef/rfu_top.TT.spef,1.4,rfu_top,rfu_top_1100mhz,sign-off extraction (PASS),build/signoff/rfu_top_1100mhz/parasitics/TT.spef,2026-12-26 04:17:16 UTC,d69a699e6e274128c5737d91432e02177a7dfe50,clean,dfd0aa68752b7b56255995a18b8c30967eac183eaa2c76ef6f91d156de694993
sdc/rfu_bank.func.sdc,1.4,rfu_bank,rfu_bank_1100mhz,constraints,constraints/rfu_bank_1100mhz.func.sdc,2026-12-26 03:47:35 UTC,d69a699e6e274128c5737d91432e02177a7dfe50,clean,ef324b24b79ec24461d948733525ae6fcd14867de59f9ad2b005311c7b669e74
sdc/rfu_bank.shift.sdc,1.4,rfu_bank,rfu_bank_1100mhz,constraints,constraints/rfu_bank_1100mhz.shift.sdc,2026-12-26 03:47:35 UTC,d69a699e6e274128c5737d91432e02177a7dfe50,clean,166da3016271215b245efc40ea83df11de24de629842b8a06149509ca7bf86d8
sdc/rfu_frontend.func.sdc,1.4,rfu_frontend,rfu_frontend_1100mhz,constraints,constraints/rfu_frontend_1100mhz.func.sdc,2026-12-26 03:47:35 UTC,d69a699e6e274128c5737d91432e02177a7dfe50,clean,c5abe461ad64ff84d194ea7f2565f8598e6864ed8ebf89a43ff68a257f516b56
sdc/rfu_frontend.shift.sdc,1.4,rfu_frontend,rfu_frontend_1100mhz,constraints,constraints/rfu_frontend_1100mhz.shift.sdc,2026-12-26 03:47:35 UTC,d69a699e6e274128c5737d91432e02177a7dfe50,clean,8977e04bd6113b33753701e36956fb368f0901127cbc3ae65599e95e3d0d976a
sdc/rfu_top.func.sdc,1.4,rfu_top,rfu_top_1100mhz,constraints,constraints/rfu_top_1100mhz.func.sdc,2026-12-26 03:47:35 UTC,d69a699e6e274128c5737d91432e02177a7dfe50,clean,9b3e7a749e46ce8ea41cb63abf782239ac6890e1b70b4bdcb37e4ce00a0d7952
sdc/rfu_top.shift.sdc,1.4,rfu_top,rfu_top_1100mhz,constraints,constraints/rfu_top_1100mhz.shift.sdc,2026-12-26 03:47:35 UTC,d69a699e6e274128c5737d91432e02177a7dfe50,clean,35e43d653bf2f1d60130de3020fe1dc47e84e0beff52b8f2af6aaf95e18fa5c2
sdc/port_budgets.csv,1.4,rfu_bank rfu_frontend,rfu_bank_1100mhz rfu_frontend_1100mhz,port budgets from the SDC,build/handoff-work/1.4/port_budgets.csv,2026-12-26 04:45:15 UTC,d69a699e6e274128c5737d91432e02177a7dfe50,clean,6652370a3e99af0ecdf019d4826b6b8f23a0afb98990cf5204e5d37f08157205
timing/flat.func.slow.rpt,1.4,rfu_top,rfu_top_1100mhz,flat timing PASS (setup 48.7 ps and hold 26.1 ps),build/checks/1.4/flat/func.slow.rpt,2026-12-26 04:45:00 UTC,d69a699e6e274128c5737d91432e02177a7dfe50,clean,59c3d9b615fb28475199221edf31769db44ec37080ea61b3c310af5d47c6a698
timing/flat.func.fast.rpt,1.4,rfu_top,rfu_top_1100mhz,flat timing PASS (setup 183.8 ps and hold 10.6 ps),build/checks/1.4/flat/func.fast.rpt,2026-12-26 04:45:04 UTC,d69a699e6e274128c5737d91432e02177a7dfe50,clean,02f545a77dd4097c0c3fe90849e0f278c85535e077c0966031dc7311981b0013
timing/flat.shift.slow.rpt,1.4,rfu_top,rfu_top_1100mhz,flat timing PASS (setup 7004.7 ps and hold 26.1 ps),build/checks/1.4/flat/shift.slow.rpt,2026-12-26 04:45:07 UTC,d69a699e6e274128c5737d91432e02177a7dfe50,clean,1dcc38baa7e6ad0a7575f593d97e93dd604b40e3ef284e32ef4dd221297025f7
timing/flat.shift.fast.rpt,1.4,rfu_top,rfu_top_1100mhz,flat timing PASS (setup 7433.5 ps and hold 10.6 ps),build/checks/1.4/flat/shift.fast.rpt,2026-12-26 04:45:11 UTC,d69a699e6e274128c5737d91432e02177a7dfe50,clean,3002709f746ec711c6c5ad0ce13495d658ef40f045ef13552f618498cae872ee
spares/spare_cells_rfu_bank.csv,1.4,rfu_bank,rfu_bank_1100mhz,spare-cell check (PASS),build/checks/1.4/spare/spare_cells_rfu_bank.csv,2026-12-26 04:44:55 UTC,d69a699e6e274128c5737d91432e02177a7dfe50,clean,fcd074d0884e9ebd55b7dccd48f63675b81b7f31d5b378efe9321759c5c8c8dd
spares/spare_cells_rfu_frontend.csv,1.4,rfu_frontend,rfu_frontend_1100mhz,spare-cell check (PASS),build/checks/1.4/spare/spare_cells_rfu_frontend.csv,2026-12-26 04:44:55 UTC,d69a699e6e274128c5737d91432e02177a7dfe50,clean,93c8ded39573408ed3e2b792241023a5c7f438e4c1d24ccb4d39cec77df15ca9
spares/spare_cells_rfu_top.csv,1.4,rfu_top,rfu_top_1100mhz,spare-cell check (PASS),build/checks/1.4/spare/spare_cells_rfu_top.csv,2026-12-26 04:44:56 UTC,d69a699e6e274128c5737d91432e02177a7dfe50,clean,a48fe06c1518fd7008e52b988caf17b979b14266b621a809330f8bf0e6886883
workload/workload.final.log,1.4,rfu_top,rfu_top_1100mhz,workload simulation,build/workload/1.4/workload.final.log,2026-12-26 04:45:15 UTC,d69a699e6e274128c5737d91432e02177a7dfe50,clean,47015e666f01573b13fa8ebe0755a4c5281022c3b979e6c406cd24a6397f03ab
timing/flat_timing.txt,1.4,rfu_top,rfu_top_1100mhz,flat timing verdicts,build/checks/1.4/flat,2026-12-26 04:45:15 UTC,d69a699e6e274128c5737d91432e02177a7dfe50,clean,8d34bcf41aa1e7d321027dd2ed251a6a9a988a5d1c60bd1de1c378d833bfc7ca
