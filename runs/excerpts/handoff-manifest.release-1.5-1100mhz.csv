file,release,level,signoff_run,run,source,built,commit,tree,sha256
gds/rfu_top.gds,1.5-1100mhz,rfu_top,rfu_top_1100mhz_sram_gating,layout flow with the partitions merged,build/part_1100mhz_sram_gating/rfu_top/pnr/results/asap7/rfu_top/spare_cells/6_final.gds,2026-12-26 11:05:16 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,789fe2cf6cbe2b8cc2dfadac9a217c17f7a2e67226e02665f7cad7e0fc3456d4
netlist/rfu_bank.v,1.5-1100mhz,rfu_bank,rfu_bank_1100mhz_sram_gating,"layout flow, variant spare_cells",build/part_1100mhz_sram_gating/rfu_bank/pnr/results/asap7/rfu_bank/spare_cells/6_final.v,2026-12-26 11:03:04 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,8c7b4a2f55944a70c99589281db04878f5e89e1d2723d3bc158b4cdcb0c0d238
netlist/rfu_frontend.v,1.5-1100mhz,rfu_frontend,rfu_frontend_1100mhz_sram_gating,"layout flow, variant spare_cells",build/part_1100mhz_sram_gating/rfu_frontend/pnr/results/asap7/rfu_frontend/spare_cells/6_final.v,2026-12-26 11:03:57 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,ca9efc3050b132e3173eb9ac011e8844e1aef4ca244df3f16de992dc3e7a4805
netlist/rfu_top.v,1.5-1100mhz,rfu_top,rfu_top_1100mhz_sram_gating,"layout flow, variant spare_cells",build/part_1100mhz_sram_gating/rfu_top/pnr/results/asap7/rfu_top/spare_cells/6_final.v,2026-12-26 11:05:05 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,07de9ed98c0501eb9643dfee65190aec66dffde5945380ac0f629a6c5d72dbc4
lef/rfu_bank.lef,1.5-1100mhz,rfu_bank,rfu_bank_1100mhz_sram_gating,layout views,build/part_1100mhz_sram_gating/eco/spare_cells/rfu_bank/views/rfu_bank.lef,2026-12-26 11:03:13 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,36038da24d41d87f9b81ad6bf761b35d4a05e82c98ca812a8b3e9e9974b51e6e
lib/rfu_bank_slow.lib,1.5-1100mhz,rfu_bank,rfu_bank_1100mhz_sram_gating,layout views,build/part_1100mhz_sram_gating/eco/spare_cells/rfu_bank/views/rfu_bank_slow.lib,2026-12-26 11:03:13 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,42532c6980332675397fd4eda09fda726f2806b0f03dedfcdaff90815786fd85
lib/rfu_bank_fast.lib,1.5-1100mhz,rfu_bank,rfu_bank_1100mhz_sram_gating,layout views,build/part_1100mhz_sram_gating/eco/spare_cells/rfu_bank/views/rfu_bank_fast.lib,2026-12-26 11:03:13 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,9ec5ca802093d77c4adf99025e13201a87ec053acd8403612c040b63b987bfbc
lef/rfu_frontend.lef,1.5-1100mhz,rfu_frontend,rfu_frontend_1100mhz_sram_gating,layout views,build/part_1100mhz_sram_gating/eco/spare_cells/rfu_frontend/views/rfu_frontend.lef,2026-12-26 11:04:05 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,6adea7820a43a3f843d8f620c51d0e28837c76933dbb0c89ad4ea0fbd4fc9ba7
lib/rfu_frontend_slow.lib,1.5-1100mhz,rfu_frontend,rfu_frontend_1100mhz_sram_gating,layout views,build/part_1100mhz_sram_gating/eco/spare_cells/rfu_frontend/views/rfu_frontend_slow.lib,2026-12-26 11:04:05 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,4dd4abd2a1ace6b27afeff7f5517bb5308bb1498753d7a925bf5b3a80329471f
lib/rfu_frontend_fast.lib,1.5-1100mhz,rfu_frontend,rfu_frontend_1100mhz_sram_gating,layout views,build/part_1100mhz_sram_gating/eco/spare_cells/rfu_frontend/views/rfu_frontend_fast.lib,2026-12-26 11:04:05 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,a0ede7f6dff859f3ec49c8d118cc66d0d17c71862e629c06c40b4031faf09e6a
lef/rfu_top.lef,1.5-1100mhz,rfu_top,rfu_top_1100mhz_sram_gating,layout views,build/part_1100mhz_sram_gating/eco/spare_cells/rfu_top/views/rfu_top.lef,2026-12-26 12:33:44 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,f45a46da9e021ea61fb96bdf3761b0629a4df1f7e83cb28bae052ba7671d2cc0
lib/rfu_top_slow.lib,1.5-1100mhz,rfu_top,rfu_top_1100mhz_sram_gating,layout views,build/part_1100mhz_sram_gating/eco/spare_cells/rfu_top/views/rfu_top_slow.lib,2026-12-26 12:33:44 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,ae6987049a0359cd7600d9f0da7774313f4a93da10c1e46c6468f963bd300041
lib/rfu_top_fast.lib,1.5-1100mhz,rfu_top,rfu_top_1100mhz_sram_gating,layout views,build/part_1100mhz_sram_gating/eco/spare_cells/rfu_top/views/rfu_top_fast.lib,2026-12-26 12:33:44 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,0de7c3c7f18c4b9f8a450978a50a0fb32142d5ba022a6d5ed5bf5df69b2f2091
lib/rfu_bank_typical.lib,1.5-1100mhz,rfu_bank,rfu_bank_1100mhz_sram_gating,typical views written for the top,build/part_1100mhz_sram_gating/eco/spare_cells/rfu_bank/views/rfu_bank_typical.lib,2026-12-26 11:03:15 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,75f86828aa2777888e18105bfad87b95d44e5171e65b94214135fccb2d21f543
lib/rfu_frontend_typical.lib,1.5-1100mhz,rfu_frontend,rfu_frontend_1100mhz_sram_gating,typical views written for the top,build/part_1100mhz_sram_gating/eco/spare_cells/rfu_frontend/views/rfu_frontend_typical.lib,2026-12-26 11:04:06 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,c9d12bf011447b2bc95228471e0bc2292c3b85a33b4e0610f6b595ce461c6883
spef/rfu_bank.FF.spef,1.5-1100mhz,rfu_bank,rfu_bank_1100mhz_sram_gating,sign-off extraction (PASS),build/signoff/rfu_bank_1100mhz_sram_gating/parasitics/FF.spef,2026-12-26 11:46:14 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,ccaeb522296514f08b7616b74e9d7b5b54f88761a5ff3eeda514c4bb5de9c29a
spef/rfu_bank.SS.spef,1.5-1100mhz,rfu_bank,rfu_bank_1100mhz_sram_gating,sign-off extraction (PASS),build/signoff/rfu_bank_1100mhz_sram_gating/parasitics/SS.spef,2026-12-26 11:46:14 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,ccaeb522296514f08b7616b74e9d7b5b54f88761a5ff3eeda514c4bb5de9c29a
spef/rfu_bank.TT.spef,1.5-1100mhz,rfu_bank,rfu_bank_1100mhz_sram_gating,sign-off extraction (PASS),build/signoff/rfu_bank_1100mhz_sram_gating/parasitics/TT.spef,2026-12-26 11:46:14 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,ccaeb522296514f08b7616b74e9d7b5b54f88761a5ff3eeda514c4bb5de9c29a
spef/rfu_frontend.FF.spef,1.5-1100mhz,rfu_frontend,rfu_frontend_1100mhz_sram_gating,sign-off extraction (PASS),build/signoff/rfu_frontend_1100mhz_sram_gating/parasitics/FF.spef,2026-12-26 11:55:48 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,69d4930b00c880363f581748102a876711284180386e390b88b8a7b4e7093c1f
spef/rfu_frontend.SS.spef,1.5-1100mhz,rfu_frontend,rfu_frontend_1100mhz_sram_gating,sign-off extraction (PASS),build/signoff/rfu_frontend_1100mhz_sram_gating/parasitics/SS.spef,2026-12-26 11:55:48 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,69d4930b00c880363f581748102a876711284180386e390b88b8a7b4e7093c1f
spef/rfu_frontend.TT.spef,1.5-1100mhz,rfu_frontend,rfu_frontend_1100mhz_sram_gating,sign-off extraction (PASS),build/signoff/rfu_frontend_1100mhz_sram_gating/parasitics/TT.spef,2026-12-26 11:55:48 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,69d4930b00c880363f581748102a876711284180386e390b88b8a7b4e7093c1f
spef/rfu_top.FF.spef,1.5-1100mhz,rfu_top,rfu_top_1100mhz_sram_gating,sign-off extraction (PASS),build/signoff/rfu_top_1100mhz_sram_gating/parasitics/FF.spef,2026-12-26 12:05:28 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,94f948c0c4b9176a6216443c803fcec53732f104f457de01839dfad8d47affe3
spef/rfu_top.SS.spef,1.5-1100mhz,rfu_top,rfu_top_1100mhz_sram_gating,sign-off extraction (PASS),build/signoff/rfu_top_1100mhz_sram_gating/parasitics/SS.spef,2026-12-26 12:05:28 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,94f948c0c4b9176a6216443c803fcec53732f104f457de01839dfad8d47affe3
spef/rfu_top.TT.spef,1.5-1100mhz,rfu_top,rfu_top_1100mhz_sram_gating,sign-off extraction (PASS),build/signoff/rfu_top_1100mhz_sram_gating/parasitics/TT.spef,2026-12-26 12:05:28 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,94f948c0c4b9176a6216443c803fcec53732f104f457de01839dfad8d47affe3
sdc/rfu_bank.func.sdc,1.5-1100mhz,rfu_bank,rfu_bank_1100mhz_sram_gating,constraints,constraints/rfu_bank_1100mhz.func.sdc,2026-12-26 10:54:37 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,ef324b24b79ec24461d948733525ae6fcd14867de59f9ad2b005311c7b669e74
sdc/rfu_bank.shift.sdc,1.5-1100mhz,rfu_bank,rfu_bank_1100mhz_sram_gating,constraints,constraints/rfu_bank_1100mhz.shift.sdc,2026-12-26 10:54:37 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,166da3016271215b245efc40ea83df11de24de629842b8a06149509ca7bf86d8
sdc/rfu_frontend.func.sdc,1.5-1100mhz,rfu_frontend,rfu_frontend_1100mhz_sram_gating,constraints,constraints/rfu_frontend_1100mhz.func.sdc,2026-12-26 10:54:37 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,c5abe461ad64ff84d194ea7f2565f8598e6864ed8ebf89a43ff68a257f516b56
sdc/rfu_frontend.shift.sdc,1.5-1100mhz,rfu_frontend,rfu_frontend_1100mhz_sram_gating,constraints,constraints/rfu_frontend_1100mhz.shift.sdc,2026-12-26 10:54:37 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,8977e04bd6113b33753701e36956fb368f0901127cbc3ae65599e95e3d0d976a
sdc/rfu_top.func.sdc,1.5-1100mhz,rfu_top,rfu_top_1100mhz_sram_gating,constraints,constraints/rfu_top_1100mhz.func.sdc,2026-12-26 10:54:37 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,9b3e7a749e46ce8ea41cb63abf782239ac6890e1b70b4bdcb37e4ce00a0d7952
sdc/rfu_top.shift.sdc,1.5-1100mhz,rfu_top,rfu_top_1100mhz_sram_gating,constraints,constraints/rfu_top_1100mhz.shift.sdc,2026-12-26 10:54:37 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,35e43d653bf2f1d60130de3020fe1dc47e84e0beff52b8f2af6aaf95e18fa5c2
sdc/port_budgets.csv,1.5-1100mhz,rfu_bank rfu_frontend,rfu_bank_1100mhz_sram_gating rfu_frontend_1100mhz_sram_gating,port budgets from the SDC,build/handoff-work/1.5-1100mhz/port_budgets.csv,2026-12-26 12:34:04 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,6652370a3e99af0ecdf019d4826b6b8f23a0afb98990cf5204e5d37f08157205
timing/flat.func.slow.rpt,1.5-1100mhz,rfu_top,rfu_top_1100mhz_sram_gating,flat timing PASS (setup 28.3 ps and hold 29.2 ps),build/checks/1.5-1100mhz/flat/func.slow.rpt,2026-12-26 12:33:50 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,fe2fdab5d827b3a0d96fa5eac5fccd800c4b69ae3ac4b6c57e3cb1f3a9048209
timing/flat.func.fast.rpt,1.5-1100mhz,rfu_top,rfu_top_1100mhz_sram_gating,flat timing PASS (setup 178.7 ps and hold 7.3 ps),build/checks/1.5-1100mhz/flat/func.fast.rpt,2026-12-26 12:33:54 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,dcb65b850b24941d0f86fba9bac7a2100360850bc20f117c153c9520ce46b60e
timing/flat.shift.slow.rpt,1.5-1100mhz,rfu_top,rfu_top_1100mhz_sram_gating,flat timing PASS (setup 6969.0 ps and hold 29.2 ps),build/checks/1.5-1100mhz/flat/shift.slow.rpt,2026-12-26 12:33:57 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,36d673e66dc82ff5bed3fe87b0b6485f5ccc536645a472aa148fc5493f924788
timing/flat.shift.fast.rpt,1.5-1100mhz,rfu_top,rfu_top_1100mhz_sram_gating,flat timing PASS (setup 7451.8 ps and hold 7.3 ps),build/checks/1.5-1100mhz/flat/shift.fast.rpt,2026-12-26 12:34:01 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,274a461e7aea858ff959a7c2f1aea26e0851016acbc703fb38d98d6b901e04b1
spares/spare_cells_rfu_bank.csv,1.5-1100mhz,rfu_bank,rfu_bank_1100mhz_sram_gating,spare-cell check (PASS),build/checks/1.5-1100mhz/spare/spare_cells_rfu_bank.csv,2026-12-26 12:33:45 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,9a11d327aa2b00222606a77982aebd4d2131361bd6c895a256e0d380322cff42
spares/spare_cells_rfu_frontend.csv,1.5-1100mhz,rfu_frontend,rfu_frontend_1100mhz_sram_gating,spare-cell check (PASS),build/checks/1.5-1100mhz/spare/spare_cells_rfu_frontend.csv,2026-12-26 12:33:46 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,d0ef4954fab46fe54d2d9386aed3d0e7eb0d3e4d78c80f6d4f8cab5beddf2afb
spares/spare_cells_rfu_top.csv,1.5-1100mhz,rfu_top,rfu_top_1100mhz_sram_gating,spare-cell check (PASS),build/checks/1.5-1100mhz/spare/spare_cells_rfu_top.csv,2026-12-26 12:33:46 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,d1d258535bd43792432fe9a28ea4e277515058235b5d60fbdd3072ade4584446
workload/workload.final.log,1.5-1100mhz,rfu_top,rfu_top_1100mhz_sram_gating,workload simulation,build/workload/1.5-1100mhz/workload.final.log,2026-12-26 12:34:04 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,47015e666f01573b13fa8ebe0755a4c5281022c3b979e6c406cd24a6397f03ab
timing/flat_timing.txt,1.5-1100mhz,rfu_top,rfu_top_1100mhz_sram_gating,flat timing verdicts,build/checks/1.5-1100mhz/flat,2026-12-26 12:34:04 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,812093f2cc3b2caa2cb21000dc9eb56718b8257c405ebd923ae7c9145a5ded94
