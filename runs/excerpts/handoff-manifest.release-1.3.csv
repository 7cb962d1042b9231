file,release,level,signoff_run,run,source,built,commit,tree,sha256
gds/rfu_top.gds,1.3,rfu_top,rfu_top_error_source,layout flow with the partitions merged,build/rfu_top/pnr/results/asap7/rfu_top/error_source/6_final.gds,2026-12-25 22:56:20 UTC,70e6e65f078b2320b202f4998acc5a09ad35f97f,clean,c760ad9d1b765a76b29afd6ed57f19928ef7291a5c915897591ee4f29fa34569
netlist/rfu_bank.v,1.3,rfu_bank,rfu_bank_error_source,"layout flow, variant error_source",build/rfu_bank/pnr/results/asap7/rfu_bank/error_source/6_final.v,2026-12-25 22:55:57 UTC,70e6e65f078b2320b202f4998acc5a09ad35f97f,clean,1a67fa76824335b3386e846c1bbcb694a9ac826daa2cfa1967114da16d1adc81
netlist/rfu_frontend.v,1.3,rfu_frontend,rfu_frontend_spare_cells,"layout flow, variant spare_cells",build/rfu_frontend/pnr/results/asap7/rfu_frontend/spare_cells/6_final.v,2026-12-25 22:55:12 UTC,70e6e65f078b2320b202f4998acc5a09ad35f97f,clean,434671cea51f64115f96281173c87d7e42bb5480b46c562b5752664a4ebc7a20
netlist/rfu_top.v,1.3,rfu_top,rfu_top_error_source,"layout flow, variant error_source",build/rfu_top/pnr/results/asap7/rfu_top/error_source/6_final.v,2026-12-25 22:56:12 UTC,70e6e65f078b2320b202f4998acc5a09ad35f97f,clean,fc3fad6c6edccaf6114bc6266cb210ed04e24fddafce01f46baa610ee4fc2c0f
lef/rfu_bank.lef,1.3,rfu_bank,rfu_bank_error_source,layout views,build/eco/error_source/rfu_bank/views/rfu_bank.lef,2026-12-25 22:56:09 UTC,70e6e65f078b2320b202f4998acc5a09ad35f97f,clean,36038da24d41d87f9b81ad6bf761b35d4a05e82c98ca812a8b3e9e9974b51e6e
lib/rfu_bank_slow.lib,1.3,rfu_bank,rfu_bank_error_source,layout views,build/eco/error_source/rfu_bank/views/rfu_bank_slow.lib,2026-12-25 22:56:09 UTC,70e6e65f078b2320b202f4998acc5a09ad35f97f,clean,86f6bbd9ab66f81cbfc65ff5dd980ddf252047513d99d4cdf48d9de18afdf5ba
lib/rfu_bank_fast.lib,1.3,rfu_bank,rfu_bank_error_source,layout views,build/eco/error_source/rfu_bank/views/rfu_bank_fast.lib,2026-12-25 22:56:09 UTC,70e6e65f078b2320b202f4998acc5a09ad35f97f,clean,82fbb0fe34697fa29c3bd668a1a206e80d6d2db34415f791fa590c6ee2e47671
lef/rfu_frontend.lef,1.3,rfu_frontend,rfu_frontend_spare_cells,layout views,build/eco/spare_cells/rfu_frontend/views/rfu_frontend.lef,2026-12-25 22:55:26 UTC,70e6e65f078b2320b202f4998acc5a09ad35f97f,clean,6adea7820a43a3f843d8f620c51d0e28837c76933dbb0c89ad4ea0fbd4fc9ba7
lib/rfu_frontend_slow.lib,1.3,rfu_frontend,rfu_frontend_spare_cells,layout views,build/eco/spare_cells/rfu_frontend/views/rfu_frontend_slow.lib,2026-12-25 22:55:26 UTC,70e6e65f078b2320b202f4998acc5a09ad35f97f,clean,f6820f1f3533d4e1e5b1786ca7dd9ed7eea0c4493d4715a7eb02e585a6f3908b
lib/rfu_frontend_fast.lib,1.3,rfu_frontend,rfu_frontend_spare_cells,layout views,build/eco/spare_cells/rfu_frontend/views/rfu_frontend_fast.lib,2026-12-25 22:55:26 UTC,70e6e65f078b2320b202f4998acc5a09ad35f97f,clean,be33a87fe5adc68b6e8e7809f629e1699c6a396fab9b44da53979c5b403739cf
lef/rfu_top.lef,1.3,rfu_top,rfu_top_error_source,layout views,build/eco/error_source/rfu_top/views/rfu_top.lef,2026-12-25 23:35:24 UTC,70e6e65f078b2320b202f4998acc5a09ad35f97f,clean,f45a46da9e021ea61fb96bdf3761b0629a4df1f7e83cb28bae052ba7671d2cc0
lib/rfu_top_slow.lib,1.3,rfu_top,rfu_top_error_source,layout views,build/eco/error_source/rfu_top/views/rfu_top_slow.lib,2026-12-25 23:35:24 UTC,70e6e65f078b2320b202f4998acc5a09ad35f97f,clean,ee25678fc99ced5eb986550c88faf396df931a7e89fefdf3437f4d46bfcdf4ad
lib/rfu_top_fast.lib,1.3,rfu_top,rfu_top_error_source,layout views,build/eco/error_source/rfu_top/views/rfu_top_fast.lib,2026-12-25 23:35:24 UTC,70e6e65f078b2320b202f4998acc5a09ad35f97f,clean,50e8482d8dfa67f79f42fdc9c7fc84583186afe70ab07415d7f140f238bcde1f
lib/rfu_bank_typical.lib,1.3,rfu_bank,rfu_bank_error_source,typical views written for the top,build/eco/error_source/rfu_bank/views/rfu_bank_typical.lib,2026-12-25 22:56:11 UTC,70e6e65f078b2320b202f4998acc5a09ad35f97f,clean,5d0dd2b88d679fc9ac7740d6e1067e7fadb4906be18da995a75e13bbdba91d45
lib/rfu_frontend_typical.lib,1.3,rfu_frontend,rfu_frontend_spare_cells,typical views written for the top,build/eco/spare_cells/rfu_frontend/views/rfu_frontend_typical.lib,2026-12-25 22:55:27 UTC,70e6e65f078b2320b202f4998acc5a09ad35f97f,clean,0b55da6e926da8f4d41bfcea5f2fcad6c50a00ed81a8ed743580014a7204ad06
spef/rfu_bank.FF.spef,1.3,rfu_bank,rfu_bank_error_source,sign-off extraction (PASS),build/signoff/rfu_bank_error_source/parasitics/FF.spef,2026-12-25 22:56:29 UTC,70e6e65f078b2320b202f4998acc5a09ad35f97f,clean,9a458b37da45453e625b31926c8e1135a10b1348bdd1d9e29487f4dd5c2ca593
spef/rfu_bank.SS.spef,1.3,rfu_bank,rfu_bank_error_source,sign-off extraction (PASS),build/signoff/rfu_bank_error_source/parasitics/SS.spef,2026-12-25 22:56:29 UTC,70e6e65f078b2320b202f4998acc5a09ad35f97f,clean,9a458b37da45453e625b31926c8e1135a10b1348bdd1d9e29487f4dd5c2ca593
spef/rfu_bank.TT.spef,1.3,rfu_bank,rfu_bank_error_source,sign-off extraction (PASS),build/signoff/rfu_bank_error_source/parasitics/TT.spef,2026-12-25 22:56:29 UTC,70e6e65f078b2320b202f4998acc5a09ad35f97f,clean,9a458b37da45453e625b31926c8e1135a10b1348bdd1d9e29487f4dd5c2ca593
spef/rfu_frontend.FF.spef,1.3,rfu_frontend,rfu_frontend_spare_cells,sign-off extraction (PASS),build/signoff/rfu_frontend_spare_cells/parasitics/FF.spef,2026-12-25 23:04:21 UTC,70e6e65f078b2320b202f4998acc5a09ad35f97f,clean,5adb64a4ffc9e7cf02fa4c5e4bd91ec2718150edfd59cacce191360dcf6e4b77
spef/rfu_frontend.SS.spef,1.3,rfu_frontend,rfu_frontend_spare_cells,sign-off extraction (PASS),build/signoff/rfu_frontend_spare_cells/parasitics/SS.spef,2026-12-25 23:04:21 UTC,70e6e65f078b2320b202f4998acc5a09ad35f97f,clean,5adb64a4ffc9e7cf02fa4c5e4bd91ec2718150edfd59cacce191360dcf6e4b77
spef/rfu_frontend.TT.spef,1.3,rfu_frontend,rfu_frontend_spare_cells,sign-off extraction (PASS),build/signoff/rfu_frontend_spare_cells/parasitics/TT.spef,2026-12-25 23:04:21 UTC,70e6e65f078b2320b202f4998acc5a09ad35f97f,clean,5adb64a4ffc9e7cf02fa4c5e4bd91ec2718150edfd59cacce191360dcf6e4b77
spef/rfu_top.FF.spef,1.3,rfu_top,rfu_top_error_source,sign-off extraction (PASS),build/signoff/rfu_top_error_source/parasitics/FF.spef,2026-12-25 23:12:48 UTC,70e6e65f078b2320b202f4998acc5a09ad35f97f,clean,1dd2c7e857d91ee2fbc336eaf812193f124607e25767d3bd855d59bc8dd3d44e
spef/rfu_top.SS.spef,1.3,rfu_top,rfu_top_error_source,sign-off extraction (PASS),build/signoff/rfu_top_error_source/parasitics/SS.spef,2026-12-25 23:12:49 UTC,70e6e65f078b2320b202f4998acc5a09ad35f97f,clean,1dd2c7e857d91ee2fbc336eaf812193f124607e25767d3bd855d59bc8dd3d44e
spef/rfu_top.TT.spef,1.3,rfu_top,rfu_top_error_source,sign-off extraction (PASS),build/signoff/rfu_top_error_source/parasitics/TT.spef,2026-12-25 23:12:48 UTC,70e6e65f078b2320b202f4998acc5a09ad35f97f,clean,1dd2c7e857d91ee2fbc336eaf812193f124607e25767d3bd855d59bc8dd3d44e
sdc/rfu_bank.func.sdc,1.3,rfu_bank,rfu_bank_error_source,constraints,constraints/rfu_bank.func.sdc,2026-12-25 22:51:51 UTC,70e6e65f078b2320b202f4998acc5a09ad35f97f,clean,9c9edf826a7049685bf445a1e8f16a641a7a5537037b60ba51bcb4f1ad1777f1
sdc/rfu_bank.shift.sdc,1.3,rfu_bank,rfu_bank_error_source,constraints,constraints/rfu_bank.shift.sdc,2026-12-25 22:51:51 UTC,70e6e65f078b2320b202f4998acc5a09ad35f97f,clean,790d98a52b63253338204a33194b37b85d4ad0d9e45e6cc6f82ae40de0b37cca
sdc/rfu_frontend.func.sdc,1.3,rfu_frontend,rfu_frontend_spare_cells,constraints,constraints/rfu_frontend.func.sdc,2026-12-25 22:51:51 UTC,70e6e65f078b2320b202f4998acc5a09ad35f97f,clean,032c751afa6592cd6524c20c7ac06b0b34b3cfb9b0f19dac5d3796d99b895f77
sdc/rfu_frontend.shift.sdc,1.3,rfu_frontend,rfu_frontend_spare_cells,constraints,constraints/rfu_frontend.shift.sdc,2026-12-25 22:51:51 UTC,70e6e65f078b2320b202f4998acc5a09ad35f97f,clean,0fd79ef96de4afece16d0b8fa8ad2e456a838c405a3c2f68afbfd65d8d58ef9e
sdc/rfu_top.func.sdc,1.3,rfu_top,rfu_top_error_source,constraints,constraints/rfu_top.func.sdc,2026-12-25 22:51:51 UTC,70e6e65f078b2320b202f4998acc5a09ad35f97f,clean,f93219f7ef7a34ae71dee11452afd08862bdf1f0517474b16a64f9fa1d5f94ca
sdc/rfu_top.shift.sdc,1.3,rfu_top,rfu_top_error_source,constraints,constraints/rfu_top.shift.sdc,2026-12-25 22:51:51 UTC,70e6e65f078b2320b202f4998acc5a09ad35f97f,clean,2c7575bb27f4cfd5d11674f15a8d6ccc68e83b7f411620edab2d2c971890a258
sdc/port_budgets.csv,1.3,rfu_bank rfu_frontend,rfu_bank_error_source rfu_frontend_spare_cells,port budgets from the SDC,build/handoff-work/1.3/port_budgets.csv,2026-12-25 23:35:42 UTC,70e6e65f078b2320b202f4998acc5a09ad35f97f,clean,1f63ea237b19e52df3165ea0ce9e4db9d0929ee4a163307dd01bd663ad3c3554
timing/flat.func.slow.rpt,1.3,rfu_top,rfu_top_error_source,flat timing PASS (setup 32.6 ps and hold 23.7 ps),build/checks/1.3/flat/func.slow.rpt,2026-12-25 23:35:30 UTC,70e6e65f078b2320b202f4998acc5a09ad35f97f,clean,f1ba5e725feb1fa108904e249997c065076dd224fd219505908fc6577c75421d
timing/flat.func.fast.rpt,1.3,rfu_top,rfu_top_error_source,flat timing PASS (setup 268.1 ps and hold 9.3 ps),build/checks/1.3/flat/func.fast.rpt,2026-12-25 23:35:33 UTC,70e6e65f078b2320b202f4998acc5a09ad35f97f,clean,c6848f82b94cc6116ed465d83c46445c286ce5cc6bb17a10fafc2846d9391922
timing/flat.shift.slow.rpt,1.3,rfu_top,rfu_top_error_source,flat timing PASS (setup 7494.6 ps and hold 23.7 ps),build/checks/1.3/flat/shift.slow.rpt,2026-12-25 23:35:36 UTC,70e6e65f078b2320b202f4998acc5a09ad35f97f,clean,60f7249d0b0f5bcdf7572739ceeb0b0bbc30b579f668145c260216ed74092867
timing/flat.shift.fast.rpt,1.3,rfu_top,rfu_top_error_source,flat timing PASS (setup 7737.2 ps and hold 9.3 ps),build/checks/1.3/flat/shift.fast.rpt,2026-12-25 23:35:39 UTC,70e6e65f078b2320b202f4998acc5a09ad35f97f,clean,9f15116bd874d4fc70385b3abf3a0974b0cb405f6ee9b2914e93bd949e67e552
spares/spare_cells_rfu_bank.csv,1.3,rfu_bank,rfu_bank_error_source,spare-cell check (PASS),build/checks/1.3/spare/spare_cells_rfu_bank.csv,2026-12-25 23:35:25 UTC,70e6e65f078b2320b202f4998acc5a09ad35f97f,clean,6afd6b2fe96d47efce105615519eee58f521157428317ea38d5e54f90f798767
spares/spare_cells_rfu_frontend.csv,1.3,rfu_frontend,rfu_frontend_spare_cells,spare-cell check (PASS),build/checks/1.3/spare/spare_cells_rfu_frontend.csv,2026-12-25 23:35:26 UTC,70e6e65f078b2320b202f4998acc5a09ad35f97f,clean,529d613d099d6aded217cbc586300b6f619f38901a7d6f77d9e92178dbb718c0
spares/spare_cells_rfu_top.csv,1.3,rfu_top,rfu_top_error_source,spare-cell check (PASS),build/checks/1.3/spare/spare_cells_rfu_top.csv,2026-12-25 23:35:27 UTC,70e6e65f078b2320b202f4998acc5a09ad35f97f,clean,db8f317bf5d8c20fe4ac55bdc0de82636397ff15e814fbf22299a77e2c268cd3
workload/workload.final.log,1.3,rfu_top,rfu_top_error_source,workload simulation,build/workload/1.3/workload.final.log,2026-12-25 23:35:42 UTC,70e6e65f078b2320b202f4998acc5a09ad35f97f,clean,47015e666f01573b13fa8ebe0755a4c5281022c3b979e6c406cd24a6397f03ab
timing/flat_timing.txt,1.3,rfu_top,rfu_top_error_source,flat timing verdicts,build/checks/1.3/flat,2026-12-25 23:35:43 UTC,70e6e65f078b2320b202f4998acc5a09ad35f97f,clean,e9f0223b110f2b107c764e87ef583d35fb6b945c4ec0b4c63424c4d72a975e14
