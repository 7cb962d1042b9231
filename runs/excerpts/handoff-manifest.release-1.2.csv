file,release,level,signoff_run,run,source,built,commit,tree,sha256
gds/rfu_top.gds,1.2,rfu_top,rfu_top_spare_cells,layout flow with the partitions merged,build/rfu_top/pnr/results/asap7/rfu_top/spare_cells/6_final.gds,2026-12-25 19:14:19 UTC,919d1d5ba1d513853bf00a6996876d6aa983027c,clean,b9a01626038e5f651d09b7a3020eb995c74ccc62381ae4f8d080608c938821b7
netlist/rfu_bank.v,1.2,rfu_bank,rfu_bank_spare_cells,"layout flow, variant spare_cells",build/rfu_bank/pnr/results/asap7/rfu_bank/spare_cells/6_final.v,2026-12-25 19:13:37 UTC,919d1d5ba1d513853bf00a6996876d6aa983027c,clean,b931ec6e799ed56d23f7bba9fd54f3c1c128815f3c1ed81842f373dfa62a3b63
netlist/rfu_frontend.v,1.2,rfu_frontend,rfu_frontend_spare_cells,"layout flow, variant spare_cells",build/rfu_frontend/pnr/results/asap7/rfu_frontend/spare_cells/6_final.v,2026-12-25 19:13:47 UTC,919d1d5ba1d513853bf00a6996876d6aa983027c,clean,434671cea51f64115f96281173c87d7e42bb5480b46c562b5752664a4ebc7a20
netlist/rfu_top.v,1.2,rfu_top,rfu_top_spare_cells,"layout flow, variant spare_cells",build/rfu_top/pnr/results/asap7/rfu_top/spare_cells/6_final.v,2026-12-25 19:14:10 UTC,919d1d5ba1d513853bf00a6996876d6aa983027c,clean,fc3fad6c6edccaf6114bc6266cb210ed04e24fddafce01f46baa610ee4fc2c0f
lef/rfu_bank.lef,1.2,rfu_bank,rfu_bank_spare_cells,layout views,build/eco/spare_cells/rfu_bank/views/rfu_bank.lef,2026-12-25 19:13:56 UTC,919d1d5ba1d513853bf00a6996876d6aa983027c,clean,36038da24d41d87f9b81ad6bf761b35d4a05e82c98ca812a8b3e9e9974b51e6e
lib/rfu_bank_slow.lib,1.2,rfu_bank,rfu_bank_spare_cells,layout views,build/eco/spare_cells/rfu_bank/views/rfu_bank_slow.lib,2026-12-25 19:13:56 UTC,919d1d5ba1d513853bf00a6996876d6aa983027c,clean,5ba36fc0db303b154ba3c567ceec4d20e7231fe064164fa4bbc3d1c1920a627e
lib/rfu_bank_fast.lib,1.2,rfu_bank,rfu_bank_spare_cells,layout views,build/eco/spare_cells/rfu_bank/views/rfu_bank_fast.lib,2026-12-25 19:13:56 UTC,919d1d5ba1d513853bf00a6996876d6aa983027c,clean,99c04a0ae8a2d59f9324b3f721544967a902f4ddee45ab86574017c8bb7c7115
lef/rfu_frontend.lef,1.2,rfu_frontend,rfu_frontend_spare_cells,layout views,build/eco/spare_cells/rfu_frontend/views/rfu_frontend.lef,2026-12-25 19:14:01 UTC,919d1d5ba1d513853bf00a6996876d6aa983027c,clean,6adea7820a43a3f843d8f620c51d0e28837c76933dbb0c89ad4ea0fbd4fc9ba7
lib/rfu_frontend_slow.lib,1.2,rfu_frontend,rfu_frontend_spare_cells,layout views,build/eco/spare_cells/rfu_frontend/views/rfu_frontend_slow.lib,2026-12-25 19:14:01 UTC,919d1d5ba1d513853bf00a6996876d6aa983027c,clean,f6820f1f3533d4e1e5b1786ca7dd9ed7eea0c4493d4715a7eb02e585a6f3908b
lib/rfu_frontend_fast.lib,1.2,rfu_frontend,rfu_frontend_spare_cells,layout views,build/eco/spare_cells/rfu_frontend/views/rfu_frontend_fast.lib,2026-12-25 19:14:01 UTC,919d1d5ba1d513853bf00a6996876d6aa983027c,clean,be33a87fe5adc68b6e8e7809f629e1699c6a396fab9b44da53979c5b403739cf
lef/rfu_top.lef,1.2,rfu_top,rfu_top_spare_cells,layout views,build/eco/spare_cells/rfu_top/views/rfu_top.lef,2026-12-25 19:52:54 UTC,919d1d5ba1d513853bf00a6996876d6aa983027c,clean,f45a46da9e021ea61fb96bdf3761b0629a4df1f7e83cb28bae052ba7671d2cc0
lib/rfu_top_slow.lib,1.2,rfu_top,rfu_top_spare_cells,layout views,build/eco/spare_cells/rfu_top/views/rfu_top_slow.lib,2026-12-25 19:52:54 UTC,919d1d5ba1d513853bf00a6996876d6aa983027c,clean,3fe767c47b93c7b4b0bbdf12ee8133fd2caf9e1765b2159c9a6519e67f9d350b
lib/rfu_top_fast.lib,1.2,rfu_top,rfu_top_spare_cells,layout views,build/eco/spare_cells/rfu_top/views/rfu_top_fast.lib,2026-12-25 19:52:54 UTC,919d1d5ba1d513853bf00a6996876d6aa983027c,clean,5c1abd3500b0a6c88a74b1fecf2ab6c4164aa6c542b5677bd87f94cf55307508
lib/rfu_bank_typical.lib,1.2,rfu_bank,rfu_bank_spare_cells,typical views written for the top,build/eco/spare_cells/rfu_bank/views/rfu_bank_typical.lib,2026-12-25 19:13:58 UTC,919d1d5ba1d513853bf00a6996876d6aa983027c,clean,93b11cc65394e687303f561f117632a93675390ef8ae9b522ed041642d362cbb
lib/rfu_frontend_typical.lib,1.2,rfu_frontend,rfu_frontend_spare_cells,typical views written for the top,build/eco/spare_cells/rfu_frontend/views/rfu_frontend_typical.lib,2026-12-25 19:14:02 UTC,919d1d5ba1d513853bf00a6996876d6aa983027c,clean,0b55da6e926da8f4d41bfcea5f2fcad6c50a00ed81a8ed743580014a7204ad06
spef/rfu_bank.FF.spef,1.2,rfu_bank,rfu_bank_spare_cells,sign-off extraction (PASS),build/signoff/rfu_bank_spare_cells/parasitics/FF.spef,2026-12-25 19:14:28 UTC,919d1d5ba1d513853bf00a6996876d6aa983027c,clean,3c93c3192ec73832b8cbd38208acd858b2eb355e5a790b8d3bbea5db8c98f617
spef/rfu_bank.SS.spef,1.2,rfu_bank,rfu_bank_spare_cells,sign-off extraction (PASS),build/signoff/rfu_bank_spare_cells/parasitics/SS.spef,2026-12-25 19:14:28 UTC,919d1d5ba1d513853bf00a6996876d6aa983027c,clean,3c93c3192ec73832b8cbd38208acd858b2eb355e5a790b8d3bbea5db8c98f617
spef/rfu_bank.TT.spef,1.2,rfu_bank,rfu_bank_spare_cells,sign-off extraction (PASS),build/signoff/rfu_bank_spare_cells/parasitics/TT.spef,2026-12-25 19:14:27 UTC,919d1d5ba1d513853bf00a6996876d6aa983027c,clean,3c93c3192ec73832b8cbd38208acd858b2eb355e5a790b8d3bbea5db8c98f617
spef/rfu_frontend.FF.spef,1.2,rfu_frontend,rfu_frontend_spare_cells,sign-off extraction (PASS),build/signoff/rfu_frontend_spare_cells/parasitics/FF.spef,2026-12-25 19:22:55 UTC,919d1d5ba1d513853bf00a6996876d6aa983027c,clean,aaa033dab3c6470604f569a34374d7ce23641ae5ac2149f7de483f6bd434cc4d
spef/rfu_frontend.SS.spef,1.2,rfu_frontend,rfu_frontend_spare_cells,sign-off extraction (PASS),build/signoff/rfu_frontend_spare_cells/parasitics/SS.spef,2026-12-25 19:22:55 UTC,919d1d5ba1d513853bf00a6996876d6aa983027c,clean,aaa033dab3c6470604f569a34374d7ce23641ae5ac2149f7de483f6bd434cc4d
spef/rfu_frontend.TT.spef,1.2,rfu_frontend,rfu_frontend_spare_cells,sign-off extraction (PASS),build/signoff/rfu_frontend_spare_cells/parasitics/TT.spef,2026-12-25 19:22:55 UTC,919d1d5ba1d513853bf00a6996876d6aa983027c,clean,aaa033dab3c6470604f569a34374d7ce23641ae5ac2149f7de483f6bd434cc4d
spef/rfu_top.FF.spef,1.2,rfu_top,rfu_top_spare_cells,sign-off extraction (PASS),build/signoff/rfu_top_spare_cells/parasitics/FF.spef,2026-12-25 19:32:45 UTC,919d1d5ba1d513853bf00a6996876d6aa983027c,clean,fe9dedebcc1c57572e3ebeae120b45e0e675b027e5547eab5753a5b15f8879a9
spef/rfu_top.SS.spef,1.2,rfu_top,rfu_top_spare_cells,sign-off extraction (PASS),build/signoff/rfu_top_spare_cells/parasitics/SS.spef,2026-12-25 19:32:45 UTC,919d1d5ba1d513853bf00a6996876d6aa983027c,clean,fe9dedebcc1c57572e3ebeae120b45e0e675b027e5547eab5753a5b15f8879a9
spef/rfu_top.TT.spef,1.2,rfu_top,rfu_top_spare_cells,sign-off extraction (PASS),build/signoff/rfu_top_spare_cells/parasitics/TT.spef,2026-12-25 19:32:46 UTC,919d1d5ba1d513853bf00a6996876d6aa983027c,clean,fe9dedebcc1c57572e3ebeae120b45e0e675b027e5547eab5753a5b15f8879a9
sdc/rfu_bank.func.sdc,1.2,rfu_bank,rfu_bank_spare_cells,constraints,constraints/rfu_bank.func.sdc,2026-12-25 19:10:36 UTC,919d1d5ba1d513853bf00a6996876d6aa983027c,clean,9c9edf826a7049685bf445a1e8f16a641a7a5537037b60ba51bcb4f1ad1777f1
sdc/rfu_bank.shift.sdc,1.2,rfu_bank,rfu_bank_spare_cells,constraints,constraints/rfu_bank.shift.sdc,2026-12-25 19:10:36 UTC,919d1d5ba1d513853bf00a6996876d6aa983027c,clean,790d98a52b63253338204a33194b37b85d4ad0d9e45e6cc6f82ae40de0b37cca
sdc/rfu_frontend.func.sdc,1.2,rfu_frontend,rfu_frontend_spare_cells,constraints,constraints/rfu_frontend.func.sdc,2026-12-25 19:10:36 UTC,919d1d5ba1d513853bf00a6996876d6aa983027c,clean,032c751afa6592cd6524c20c7ac06b0b34b3cfb9b0f19dac5d3796d99b895f77
sdc/rfu_frontend.shift.sdc,1.2,rfu_frontend,rfu_frontend_spare_cells,constraints,constraints/rfu_frontend.shift.sdc,2026-12-25 19:10:36 UTC,919d1d5ba1d513853bf00a6996876d6aa983027c,clean,0fd79ef96de4afece16d0b8fa8ad2e456a838c405a3c2f68afbfd65d8d58ef9e
sdc/rfu_top.func.sdc,1.2,rfu_top,rfu_top_spare_cells,constraints,constraints/rfu_top.func.sdc,2026-12-25 19:10:36 UTC,919d1d5ba1d513853bf00a6996876d6aa983027c,clean,f93219f7ef7a34ae71dee11452afd08862bdf1f0517474b16a64f9fa1d5f94ca
sdc/rfu_top.shift.sdc,1.2,rfu_top,rfu_top_spare_cells,constraints,constraints/rfu_top.shift.sdc,2026-12-25 19:10:36 UTC,919d1d5ba1d513853bf00a6996876d6aa983027c,clean,2c7575bb27f4cfd5d11674f15a8d6ccc68e83b7f411620edab2d2c971890a258
sdc/port_budgets.csv,1.2,rfu_bank rfu_frontend,rfu_bank_spare_cells rfu_frontend_spare_cells,port budgets from the SDC,build/handoff-work/1.2/port_budgets.csv,2026-12-25 19:53:13 UTC,919d1d5ba1d513853bf00a6996876d6aa983027c,clean,1f63ea237b19e52df3165ea0ce9e4db9d0929ee4a163307dd01bd663ad3c3554
timing/flat.func.slow.rpt,1.2,rfu_top,rfu_top_spare_cells,flat timing PASS (setup 32.6 ps and hold 23.7 ps),build/checks/1.2/flat/func.slow.rpt,2026-12-25 19:53:00 UTC,919d1d5ba1d513853bf00a6996876d6aa983027c,clean,5dfb8abeb91cf05c0ece21ff92487eb7b9bf258fa4ea3d8f85baa71f625dca4f
timing/flat.func.fast.rpt,1.2,rfu_top,rfu_top_spare_cells,flat timing PASS (setup 267.9 ps and hold 9.3 ps),build/checks/1.2/flat/func.fast.rpt,2026-12-25 19:53:03 UTC,919d1d5ba1d513853bf00a6996876d6aa983027c,clean,eca1334b622b4f8091f880a65962ad5940cd21a8f25a87baa0f732c5a70d8ea8
timing/flat.shift.slow.rpt,1.2,rfu_top,rfu_top_spare_cells,flat timing PASS (setup 7495.3 ps and hold 23.7 ps),build/checks/1.2/flat/shift.slow.rpt,2026-12-25 19:53:06 UTC,919d1d5ba1d513853bf00a6996876d6aa983027c,clean,85e9a6d3ccf092390456e96273d5e195df30a8de41d06aa347a2ec1176cdbbb5
timing/flat.shift.fast.rpt,1.2,rfu_top,rfu_top_spare_cells,flat timing PASS (setup 7737.1 ps and hold 9.3 ps),build/checks/1.2/flat/shift.fast.rpt,2026-12-25 19:53:10 UTC,919d1d5ba1d513853bf00a6996876d6aa983027c,clean,8adc0fd2dd70502758ec1233a08b792c26210e005da534ee151bac52237f385c
spares/spare_cells_rfu_bank.csv,1.2,rfu_bank,rfu_bank_spare_cells,spare-cell check (PASS),build/checks/1.2/spare/spare_cells_rfu_bank.csv,2026-12-25 19:52:55 UTC,919d1d5ba1d513853bf00a6996876d6aa983027c,clean,328507644cca162641edd4b6bca97e8cc3a2ff9a4e9e9bb3e714bc0fea7f94c0
spares/spare_cells_rfu_frontend.csv,1.2,rfu_frontend,rfu_frontend_spare_cells,spare-cell check (PASS),build/checks/1.2/spare/spare_cells_rfu_frontend.csv,2026-12-25 19:52:56 UTC,919d1d5ba1d513853bf00a6996876d6aa983027c,clean,28c10768213947a07a11343b23bfc58413e969416c1732e6dc14f2d9f02dd03b
spares/spare_cells_rfu_top.csv,1.2,rfu_top,rfu_top_spare_cells,spare-cell check (PASS),build/checks/1.2/spare/spare_cells_rfu_top.csv,2026-12-25 19:52:56 UTC,919d1d5ba1d513853bf00a6996876d6aa983027c,clean,6feb639180614761c450f39a64c9bbfd790e322e002f2921d8622531191c6409
workload/workload.final.log,1.2,rfu_top,rfu_top_spare_cells,workload simulation,build/workload/1.2/workload.final.log,2026-12-25 19:53:13 UTC,919d1d5ba1d513853bf00a6996876d6aa983027c,clean,47015e666f01573b13fa8ebe0755a4c5281022c3b979e6c406cd24a6397f03ab
timing/flat_timing.txt,1.2,rfu_top,rfu_top_spare_cells,flat timing verdicts,build/checks/1.2/flat,2026-12-25 19:53:14 UTC,919d1d5ba1d513853bf00a6996876d6aa983027c,clean,165c1ac73c22146c06afce07015315c53d54c026b325098ece55ce6401115135
