file,release,level,signoff_run,run,source,built,commit,tree,sha256
gds/rfu_top.gds,1.5,rfu_top,rfu_top_sram_gating,layout flow with the partitions merged,build/part_sram_gating/rfu_top/pnr/results/asap7/rfu_top/spare_cells/6_final.gds,2026-12-26 11:02:03 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,e891a51f4e93f0e73bf074d1c2b5d5dc8fcc5bd06eebfc926babd231c8ec9f66
netlist/rfu_bank.v,1.5,rfu_bank,rfu_bank_sram_gating,"layout flow, variant spare_cells",build/part_sram_gating/rfu_bank/pnr/results/asap7/rfu_bank/spare_cells/6_final.v,2026-12-26 10:59:56 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,9ebb126f1f0917721c1555d6d24be5f027f43348372eac844057ce30263cb1d4
netlist/rfu_frontend.v,1.5,rfu_frontend,rfu_frontend_sram_gating,"layout flow, variant spare_cells",build/part_sram_gating/rfu_frontend/pnr/results/asap7/rfu_frontend/spare_cells/6_final.v,2026-12-26 11:00:47 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,6cd9f709fb6be19f362fcdc46f85cad91ffc00d19a5b0e6cfc6e466c79597d01
netlist/rfu_top.v,1.5,rfu_top,rfu_top_sram_gating,"layout flow, variant spare_cells",build/part_sram_gating/rfu_top/pnr/results/asap7/rfu_top/spare_cells/6_final.v,2026-12-26 11:01:53 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,574dc00e77423b3a7c97008d112cfe2656125de0df6ed8c1e3027a7436c37c17
lef/rfu_bank.lef,1.5,rfu_bank,rfu_bank_sram_gating,layout views,build/part_sram_gating/eco/spare_cells/rfu_bank/views/rfu_bank.lef,2026-12-26 11:00:05 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,36038da24d41d87f9b81ad6bf761b35d4a05e82c98ca812a8b3e9e9974b51e6e
lib/rfu_bank_slow.lib,1.5,rfu_bank,rfu_bank_sram_gating,layout views,build/part_sram_gating/eco/spare_cells/rfu_bank/views/rfu_bank_slow.lib,2026-12-26 11:00:05 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,33ebbe514288dba679d3b2965c6caaa53ae757a5271acf81559e705922e26a91
lib/rfu_bank_fast.lib,1.5,rfu_bank,rfu_bank_sram_gating,layout views,build/part_sram_gating/eco/spare_cells/rfu_bank/views/rfu_bank_fast.lib,2026-12-26 11:00:05 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,f0e6bb59ea1f3f3fff5caf7ede6cf346a740a403888cdc2bfc25509a9e08cc1f
lef/rfu_frontend.lef,1.5,rfu_frontend,rfu_frontend_sram_gating,layout views,build/part_sram_gating/eco/spare_cells/rfu_frontend/views/rfu_frontend.lef,2026-12-26 11:00:54 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,6adea7820a43a3f843d8f620c51d0e28837c76933dbb0c89ad4ea0fbd4fc9ba7
lib/rfu_frontend_slow.lib,1.5,rfu_frontend,rfu_frontend_sram_gating,layout views,build/part_sram_gating/eco/spare_cells/rfu_frontend/views/rfu_frontend_slow.lib,2026-12-26 11:00:54 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,e96530fd8394670de9da12ffe66516831e12a9a6a23b529aedb5a7547eecc1c1
lib/rfu_frontend_fast.lib,1.5,rfu_frontend,rfu_frontend_sram_gating,layout views,build/part_sram_gating/eco/spare_cells/rfu_frontend/views/rfu_frontend_fast.lib,2026-12-26 11:00:54 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,72b76fe27e61870e87f0fd4f62e24b626bade88e17c76fa8e4e2004d5386cfb4
lef/rfu_top.lef,1.5,rfu_top,rfu_top_sram_gating,layout views,build/part_sram_gating/eco/spare_cells/rfu_top/views/rfu_top.lef,2026-12-26 12:32:58 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,f45a46da9e021ea61fb96bdf3761b0629a4df1f7e83cb28bae052ba7671d2cc0
lib/rfu_top_slow.lib,1.5,rfu_top,rfu_top_sram_gating,layout views,build/part_sram_gating/eco/spare_cells/rfu_top/views/rfu_top_slow.lib,2026-12-26 12:32:58 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,40eda5b3b96303e58f1e266d87bb7d73623e172d7e8908bd41bf18247dfb20aa
lib/rfu_top_fast.lib,1.5,rfu_top,rfu_top_sram_gating,layout views,build/part_sram_gating/eco/spare_cells/rfu_top/views/rfu_top_fast.lib,2026-12-26 12:32:58 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,ee8d853b92b0445593f0e0bab8a788a6d889dc69ce3edd3fb7636e3af2ebff57
lib/rfu_bank_typical.lib,1.5,rfu_bank,rfu_bank_sram_gating,typical views written for the top,build/part_sram_gating/eco/spare_cells/rfu_bank/views/rfu_bank_typical.lib,2026-12-26 11:00:07 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,639b14382fdd64e756758fd2d26baf86154f72ef34a2b983b9fa736a79b0b3ef
lib/rfu_frontend_typical.lib,1.5,rfu_frontend,rfu_frontend_sram_gating,typical views written for the top,build/part_sram_gating/eco/spare_cells/rfu_frontend/views/rfu_frontend_typical.lib,2026-12-26 11:00:56 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,9545e473fab6cc3bc2ca2f255cb405bc98f5a01f944d76e44a4aa629c606cc6b
spef/rfu_bank.FF.spef,1.5,rfu_bank,rfu_bank_sram_gating,sign-off extraction (PASS),build/signoff/rfu_bank_sram_gating/parasitics/FF.spef,2026-12-26 11:05:25 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,163e50e658a9562818aebd31d80758b3fa2f5f9bd70d0cc043e5a3993728e782
spef/rfu_bank.SS.spef,1.5,rfu_bank,rfu_bank_sram_gating,sign-off extraction (PASS),build/signoff/rfu_bank_sram_gating/parasitics/SS.spef,2026-12-26 11:05:25 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,163e50e658a9562818aebd31d80758b3fa2f5f9bd70d0cc043e5a3993728e782
spef/rfu_bank.TT.spef,1.5,rfu_bank,rfu_bank_sram_gating,sign-off extraction (PASS),build/signoff/rfu_bank_sram_gating/parasitics/TT.spef,2026-12-26 11:05:25 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,163e50e658a9562818aebd31d80758b3fa2f5f9bd70d0cc043e5a3993728e782
spef/rfu_frontend.FF.spef,1.5,rfu_frontend,rfu_frontend_sram_gating,sign-off extraction (PASS),build/signoff/rfu_frontend_sram_gating/parasitics/FF.spef,2026-12-26 11:15:24 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,23b8c24772b1a95fb7657491ef7d44d73150e0188d6913b381ffd6e8e32e57d4
spef/rfu_frontend.SS.spef,1.5,rfu_frontend,rfu_frontend_sram_gating,sign-off extraction (PASS),build/signoff/rfu_frontend_sram_gating/parasitics/SS.spef,2026-12-26 11:15:25 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,23b8c24772b1a95fb7657491ef7d44d73150e0188d6913b381ffd6e8e32e57d4
spef/rfu_frontend.TT.spef,1.5,rfu_frontend,rfu_frontend_sram_gating,sign-off extraction (PASS),build/signoff/rfu_frontend_sram_gating/parasitics/TT.spef,2026-12-26 11:15:25 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,23b8c24772b1a95fb7657491ef7d44d73150e0188d6913b381ffd6e8e32e57d4
spef/rfu_top.FF.spef,1.5,rfu_top,rfu_top_sram_gating,sign-off extraction (PASS),build/signoff/rfu_top_sram_gating/parasitics/FF.spef,2026-12-26 11:24:43 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,47aa927ec2689526d66aa4bc3106c1200f404a02f6f06f70203c7e2e6aee6b2e
spef/rfu_top.SS.spef,1.5,rfu_top,rfu_top_sram_gating,sign-off extraction (PASS),build/signoff/rfu_top_sram_gating/parasitics/SS.spef,2026-12-26 11:24:43 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,47aa927ec2689526d66aa4bc3106c1200f404a02f6f06f70203c7e2e6aee6b2e
spef/rfu_top.TT.spef,1.5,rfu_top,rfu_top_sram_gating,sign-off extraction (PASS),build/signoff/rfu_top_sram_gating/parasitics/TT.spef,2026-12-26 11:24:43 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,47aa927ec2689526d66aa4bc3106c1200f404a02f6f06f70203c7e2e6aee6b2e
sdc/rfu_bank.func.sdc,1.5,rfu_bank,rfu_bank_sram_gating,constraints,constraints/rfu_bank_sram_gating.func.sdc,2026-12-26 10:54:37 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,c5de5f860e4e59fa53347f8a72a2279081819f53edd3cbcad39752110ca2ace8
sdc/rfu_bank.shift.sdc,1.5,rfu_bank,rfu_bank_sram_gating,constraints,constraints/rfu_bank_sram_gating.shift.sdc,2026-12-26 10:54:37 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,a6a8d7a948cde1aad37e008a4db17fe80a1396abc65a19eacfed68b969c63262
sdc/rfu_frontend.func.sdc,1.5,rfu_frontend,rfu_frontend_sram_gating,constraints,constraints/rfu_frontend_sram_gating.func.sdc,2026-12-26 10:54:37 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,d58c5ee4092b15f26bde3fc464874c91fe09437153cbcadac3e3e902bc07ffac
sdc/rfu_frontend.shift.sdc,1.5,rfu_frontend,rfu_frontend_sram_gating,constraints,constraints/rfu_frontend_sram_gating.shift.sdc,2026-12-26 10:54:37 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,3bf94b7cc9019eac17e4e332a339c5ea1910ff0f4bd10c68fa3ec90682bfe8e1
sdc/rfu_top.func.sdc,1.5,rfu_top,rfu_top_sram_gating,constraints,constraints/rfu_top_sram_gating.func.sdc,2026-12-26 10:54:37 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,c7f4e5bf1966e1e34a6dcfe20801f21d8779827cac561c284346c6772c6587ac
sdc/rfu_top.shift.sdc,1.5,rfu_top,rfu_top_sram_gating,constraints,constraints/rfu_top_sram_gating.shift.sdc,2026-12-26 10:54:37 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,cb1cf6c02ab31167c3a5784bc3756aefe31ba1d4ceaca0bf7cd251b71aba968c
sdc/port_budgets.csv,1.5,rfu_bank rfu_frontend,rfu_bank_sram_gating rfu_frontend_sram_gating,port budgets from the SDC,build/handoff-work/1.5/port_budgets.csv,2026-12-26 12:33:18 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,3fb57c7bf12e79946b661d4c84f962f63c0a04ebc385646fb33d0055e6af25c0
timing/flat.func.slow.rpt,1.5,rfu_top,rfu_top_sram_gating,flat timing PASS (setup 80.9 ps and hold 27.3 ps),build/checks/1.5/flat/func.slow.rpt,2026-12-26 12:33:04 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,2f9d1c32e151f29119bbc41a8d90a287a97ca46777df20d319ae3bdc371f3a94
timing/flat.func.fast.rpt,1.5,rfu_top,rfu_top_sram_gating,flat timing PASS (setup 258.5 ps and hold 11.5 ps),build/checks/1.5/flat/func.fast.rpt,2026-12-26 12:33:07 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,21f9fdc8489c7acb6a2f280e98fa19e811bdf48ac9c0d71de306a25f00780a5d
timing/flat.shift.slow.rpt,1.5,rfu_top,rfu_top_sram_gating,flat timing PASS (setup 6790.7 ps and hold 27.3 ps),build/checks/1.5/flat/shift.slow.rpt,2026-12-26 12:33:11 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,bb0fd6d93f0a86271da1ea7d0485209448170f62dabfa9cf5f4dccc1694a49c2
timing/flat.shift.fast.rpt,1.5,rfu_top,rfu_top_sram_gating,flat timing PASS (setup 7366.5 ps and hold 11.5 ps),build/checks/1.5/flat/shift.fast.rpt,2026-12-26 12:33:14 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,69144d7ee41415d6cd32a8ad7e3cf5ece4f6f873e028281edea9666b2984b285
spares/spare_cells_rfu_bank.csv,1.5,rfu_bank,rfu_bank_sram_gating,spare-cell check (PASS),build/checks/1.5/spare/spare_cells_rfu_bank.csv,2026-12-26 12:32:58 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,2a095c3500624853c234585cef8b89474eb8a06c80db8ad69e8dc1b26a5b8e51
spares/spare_cells_rfu_frontend.csv,1.5,rfu_frontend,rfu_frontend_sram_gating,spare-cell check (PASS),build/checks/1.5/spare/spare_cells_rfu_frontend.csv,2026-12-26 12:32:59 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,cef8732176fcae413f10e1c972f1c94d46e20785f53a3e809c28238675d8dd38
spares/spare_cells_rfu_top.csv,1.5,rfu_top,rfu_top_sram_gating,spare-cell check (PASS),build/checks/1.5/spare/spare_cells_rfu_top.csv,2026-12-26 12:33:00 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,5a55ad24df5d6e192911dd55786262b0ad3d168954078d9758f2c7a44c582c12
workload/workload.final.log,1.5,rfu_top,rfu_top_sram_gating,workload simulation,build/workload/1.5/workload.final.log,2026-12-26 12:33:18 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,47015e666f01573b13fa8ebe0755a4c5281022c3b979e6c406cd24a6397f03ab
timing/flat_timing.txt,1.5,rfu_top,rfu_top_sram_gating,flat timing verdicts,build/checks/1.5/flat,2026-12-26 12:33:18 UTC,34f607d7eff34dcbbddf9fd83ac42226e70ab5e1,clean,b0ce39cbdc8adaabe6d9a6ba5fff4d7c5963f911074b810076578af0ba54edd2
