file,release,level,signoff_run,run,source,built,commit,tree,sha256
gds/rfu_top.gds,1.1,rfu_top,rfu_top_error_index,layout flow with the partitions merged,build/eco/error_index/rfu_top/6_final.gds,2026-12-25 15:10:05 UTC,35aadbf8d277dcd7567a4f91422e0fcbcd327de7,clean,d05a3d9fa8afa2b68d89341276c25e600907b2ee568590feaa72d860063464c6
netlist/rfu_bank.v,1.1,rfu_bank,rfu_bank_error_index,"layout flow, variant error_index",build/rfu_bank/pnr/results/asap7/rfu_bank/error_index/6_final.v,2026-12-25 15:09:42 UTC,35aadbf8d277dcd7567a4f91422e0fcbcd327de7,clean,15891c2e36107ca0edafba5301c8f080ed96010bf40be5715da3adad9388685e
netlist/rfu_frontend.v,1.1,rfu_frontend,rfu_frontend,"layout flow, variant base",build/rfu_frontend/pnr/results/asap7/rfu_frontend/base/6_final.v,2026-12-25 15:08:32 UTC,35aadbf8d277dcd7567a4f91422e0fcbcd327de7,clean,56c507ff683b9aaa8404b1cf51165c0b87718cc1c14fbd62d198d734f0ee6823
netlist/rfu_top.v,1.1,rfu_top,rfu_top_error_index,"layout flow, variant base",build/rfu_top/pnr/results/asap7/rfu_top/base/6_final.v,2026-12-25 15:09:20 UTC,35aadbf8d277dcd7567a4f91422e0fcbcd327de7,clean,aaa11672018d978fc421c75d689743035d96d35df740e8bd7b372f9d8efea9fc
lef/rfu_bank.lef,1.1,rfu_bank,rfu_bank_error_index,layout views,build/eco/error_index/rfu_bank/views/rfu_bank.lef,2026-12-25 15:09:52 UTC,35aadbf8d277dcd7567a4f91422e0fcbcd327de7,clean,36038da24d41d87f9b81ad6bf761b35d4a05e82c98ca812a8b3e9e9974b51e6e
lib/rfu_bank_slow.lib,1.1,rfu_bank,rfu_bank_error_index,layout views,build/eco/error_index/rfu_bank/views/rfu_bank_slow.lib,2026-12-25 15:09:52 UTC,35aadbf8d277dcd7567a4f91422e0fcbcd327de7,clean,3ab3160f145588f3c7545c67bef7bba4605b2e476b2b89f109a03e3ebe477bed
lib/rfu_bank_fast.lib,1.1,rfu_bank,rfu_bank_error_index,layout views,build/eco/error_index/rfu_bank/views/rfu_bank_fast.lib,2026-12-25 15:09:52 UTC,35aadbf8d277dcd7567a4f91422e0fcbcd327de7,clean,d429fdb5b18e89f8d8f720490c65dbb1595089de1c3daca29cab1764b16d2f5a
lef/rfu_frontend.lef,1.1,rfu_frontend,rfu_frontend,layout views,build/rfu_frontend/views/rfu_frontend.lef,2026-12-25 15:53:22 UTC,35aadbf8d277dcd7567a4f91422e0fcbcd327de7,clean,6adea7820a43a3f843d8f620c51d0e28837c76933dbb0c89ad4ea0fbd4fc9ba7
lib/rfu_frontend_slow.lib,1.1,rfu_frontend,rfu_frontend,layout views,build/rfu_frontend/views/rfu_frontend_slow.lib,2026-12-25 15:53:22 UTC,35aadbf8d277dcd7567a4f91422e0fcbcd327de7,clean,7d2d80f583d2310c407d209f9f22fcbeec165224c26f390d9eb266386787d2a2
lib/rfu_frontend_fast.lib,1.1,rfu_frontend,rfu_frontend,layout views,build/rfu_frontend/views/rfu_frontend_fast.lib,2026-12-25 15:53:22 UTC,35aadbf8d277dcd7567a4f91422e0fcbcd327de7,clean,a87dbb24149d3cfa2183aacbeda224c02b1579049235f9bfd1689606692f5ae8
lef/rfu_top.lef,1.1,rfu_top,rfu_top_error_index,layout views,build/eco/error_index/rfu_top/views/rfu_top.lef,2026-12-25 15:53:29 UTC,35aadbf8d277dcd7567a4f91422e0fcbcd327de7,clean,f45a46da9e021ea61fb96bdf3761b0629a4df1f7e83cb28bae052ba7671d2cc0
lib/rfu_top_slow.lib,1.1,rfu_top,rfu_top_error_index,layout views,build/eco/error_index/rfu_top/views/rfu_top_slow.lib,2026-12-25 15:53:29 UTC,35aadbf8d277dcd7567a4f91422e0fcbcd327de7,clean,12fc97ccf14b640ef4b0f396926ac38bca605b7f2ac20bec6416683d232160a3
lib/rfu_top_fast.lib,1.1,rfu_top,rfu_top_error_index,layout views,build/eco/error_index/rfu_top/views/rfu_top_fast.lib,2026-12-25 15:53:29 UTC,35aadbf8d277dcd7567a4f91422e0fcbcd327de7,clean,f2e92d681309ce6d3cc66a299e37282f78c6227f5d5dfaf64fff82ebee49fa97
lib/rfu_bank_typical.lib,1.1,rfu_bank,rfu_bank_error_index,typical views written for the top,build/eco/error_index/rfu_top/views/rfu_bank_typical.lib,2026-12-25 15:09:54 UTC,35aadbf8d277dcd7567a4f91422e0fcbcd327de7,clean,6789fc4bafc4877696ae0c5e1eac238542a4fef485bba7f01cb177bb208a7b44
lib/rfu_frontend_typical.lib,1.1,rfu_frontend,rfu_frontend,typical views written for the top,build/rfu_top/views/rfu_frontend_typical.lib,2026-12-25 15:53:31 UTC,35aadbf8d277dcd7567a4f91422e0fcbcd327de7,clean,ba31c8be8fe2de95a22d9a73934657919051a101c6f0839ba7669dabb5a977db
spef/rfu_bank.FF.spef,1.1,rfu_bank,rfu_bank_error_index,sign-off extraction (PASS),build/signoff/rfu_bank_error_index/parasitics/FF.spef,2026-12-25 15:10:15 UTC,35aadbf8d277dcd7567a4f91422e0fcbcd327de7,clean,8a717726ecbf66663fd2643e02b841d85bb62423cbd77af394d082e0d4cc9103
spef/rfu_bank.SS.spef,1.1,rfu_bank,rfu_bank_error_index,sign-off extraction (PASS),build/signoff/rfu_bank_error_index/parasitics/SS.spef,2026-12-25 15:10:15 UTC,35aadbf8d277dcd7567a4f91422e0fcbcd327de7,clean,8a717726ecbf66663fd2643e02b841d85bb62423cbd77af394d082e0d4cc9103
spef/rfu_bank.TT.spef,1.1,rfu_bank,rfu_bank_error_index,sign-off extraction (PASS),build/signoff/rfu_bank_error_index/parasitics/TT.spef,2026-12-25 15:10:15 UTC,35aadbf8d277dcd7567a4f91422e0fcbcd327de7,clean,8a717726ecbf66663fd2643e02b841d85bb62423cbd77af394d082e0d4cc9103
spef/rfu_frontend.FF.spef,1.1,rfu_frontend,rfu_frontend,sign-off extraction (PASS),build/signoff/rfu_frontend/parasitics/FF.spef,2026-12-25 15:19:06 UTC,35aadbf8d277dcd7567a4f91422e0fcbcd327de7,clean,e28ff4354e48fd62deed2ff365be051f35a0d1b3eb80642b0bc82a87f83a1ae7
spef/rfu_frontend.SS.spef,1.1,rfu_frontend,rfu_frontend,sign-off extraction (PASS),build/signoff/rfu_frontend/parasitics/SS.spef,2026-12-25 15:19:06 UTC,35aadbf8d277dcd7567a4f91422e0fcbcd327de7,clean,e28ff4354e48fd62deed2ff365be051f35a0d1b3eb80642b0bc82a87f83a1ae7
spef/rfu_frontend.TT.spef,1.1,rfu_frontend,rfu_frontend,sign-off extraction (PASS),build/signoff/rfu_frontend/parasitics/TT.spef,2026-12-25 15:19:06 UTC,35aadbf8d277dcd7567a4f91422e0fcbcd327de7,clean,e28ff4354e48fd62deed2ff365be051f35a0d1b3eb80642b0bc82a87f83a1ae7
spef/rfu_top.FF.spef,1.1,rfu_top,rfu_top_error_index,sign-off extraction (PASS),build/signoff/rfu_top_error_index/parasitics/FF.spef,2026-12-25 15:28:16 UTC,35aadbf8d277dcd7567a4f91422e0fcbcd327de7,clean,6205cdfa0cf74368799001dad7808b633f9b76bdc19867cb5239e6782d43c57d
spef/rfu_top.SS.spef,1.1,rfu_top,rfu_top_error_index,sign-off extraction (PASS),build/signoff/rfu_top_error_index/parasitics/SS.spef,2026-12-25 15:28:17 UTC,35aadbf8d277dcd7567a4f91422e0fcbcd327de7,clean,6205cdfa0cf74368799001dad7808b633f9b76bdc19867cb5239e6782d43c57d
spef/rfu_top.TT.spef,1.1,rfu_top,rfu_top_error_index,sign-off extraction (PASS),build/signoff/rfu_top_error_index/parasitics/TT.spef,2026-12-25 15:28:17 UTC,35aadbf8d277dcd7567a4f91422e0fcbcd327de7,clean,6205cdfa0cf74368799001dad7808b633f9b76bdc19867cb5239e6782d43c57d
sdc/rfu_bank.func.sdc,1.1,rfu_bank,rfu_bank_error_index,constraints,constraints/rfu_bank.func.sdc,2026-12-25 15:06:56 UTC,35aadbf8d277dcd7567a4f91422e0fcbcd327de7,clean,9c9edf826a7049685bf445a1e8f16a641a7a5537037b60ba51bcb4f1ad1777f1
sdc/rfu_bank.shift.sdc,1.1,rfu_bank,rfu_bank_error_index,constraints,constraints/rfu_bank.shift.sdc,2026-12-25 15:06:56 UTC,35aadbf8d277dcd7567a4f91422e0fcbcd327de7,clean,790d98a52b63253338204a33194b37b85d4ad0d9e45e6cc6f82ae40de0b37cca
sdc/rfu_frontend.func.sdc,1.1,rfu_frontend,rfu_frontend,constraints,constraints/rfu_frontend.func.sdc,2026-12-25 15:06:56 UTC,35aadbf8d277dcd7567a4f91422e0fcbcd327de7,clean,032c751afa6592cd6524c20c7ac06b0b34b3cfb9b0f19dac5d3796d99b895f77
sdc/rfu_frontend.shift.sdc,1.1,rfu_frontend,rfu_frontend,constraints,constraints/rfu_frontend.shift.sdc,2026-12-25 15:06:56 UTC,35aadbf8d277dcd7567a4f91422e0fcbcd327de7,clean,0fd79ef96de4afece16d0b8fa8ad2e456a838c405a3c2f68afbfd65d8d58ef9e
sdc/rfu_top.func.sdc,1.1,rfu_top,rfu_top_error_index,constraints,constraints/rfu_top.func.sdc,2026-12-25 15:06:56 UTC,35aadbf8d277dcd7567a4f91422e0fcbcd327de7,clean,f93219f7ef7a34ae71dee11452afd08862bdf1f0517474b16a64f9fa1d5f94ca
sdc/rfu_top.shift.sdc,1.1,rfu_top,rfu_top_error_index,constraints,constraints/rfu_top.shift.sdc,2026-12-25 15:06:56 UTC,35aadbf8d277dcd7567a4f91422e0fcbcd327de7,clean,2c7575bb27f4cfd5d11674f15a8d6ccc68e83b7f411620edab2d2c971890a258
sdc/port_budgets.csv,1.1,rfu_bank rfu_frontend,rfu_bank_error_index rfu_frontend,port budgets from the SDC,build/handoff-work/1.1/port_budgets.csv,2026-12-25 15:53:49 UTC,35aadbf8d277dcd7567a4f91422e0fcbcd327de7,clean,1f63ea237b19e52df3165ea0ce9e4db9d0929ee4a163307dd01bd663ad3c3554
timing/flat.func.slow.rpt,1.1,rfu_top,rfu_top_error_index,flat timing PASS (setup 32.6 ps and hold 23.7 ps),build/checks/1.1/flat/func.slow.rpt,2026-12-25 15:53:35 UTC,35aadbf8d277dcd7567a4f91422e0fcbcd327de7,clean,ee72cb64927b47ebf8cb56e497801a76e2ca57c0b8da9b49e49acb49b94923c2
timing/flat.func.fast.rpt,1.1,rfu_top,rfu_top_error_index,flat timing PASS (setup 267.9 ps and hold 9.3 ps),build/checks/1.1/flat/func.fast.rpt,2026-12-25 15:53:38 UTC,35aadbf8d277dcd7567a4f91422e0fcbcd327de7,clean,203653621694be08b29613b4c983050e8b88f178ee7c66460a454a51d347ed4c
timing/flat.shift.slow.rpt,1.1,rfu_top,rfu_top_error_index,flat timing PASS (setup 7495.6 ps and hold 23.7 ps),build/checks/1.1/flat/shift.slow.rpt,2026-12-25 15:53:42 UTC,35aadbf8d277dcd7567a4f91422e0fcbcd327de7,clean,bc114d02a04e47d89288dcd2e3d55918e66e4935763bb2dd069c10b80f028333
timing/flat.shift.fast.rpt,1.1,rfu_top,rfu_top_error_index,flat timing PASS (setup 7737.1 ps and hold 9.3 ps),build/checks/1.1/flat/shift.fast.rpt,2026-12-25 15:53:45 UTC,35aadbf8d277dcd7567a4f91422e0fcbcd327de7,clean,93a9d89cbc5da239de051e35d39d089423bf26c3ac654bcd4dd88e2125a090a2
workload/workload.final.log,1.1,rfu_top,rfu_top_error_index,workload simulation,build/workload/1.1/workload.final.log,2026-12-25 15:53:49 UTC,35aadbf8d277dcd7567a4f91422e0fcbcd327de7,clean,47015e666f01573b13fa8ebe0755a4c5281022c3b979e6c406cd24a6397f03ab
timing/flat_timing.txt,1.1,rfu_top,rfu_top_error_index,flat timing verdicts,build/checks/1.1/flat,2026-12-25 15:53:50 UTC,35aadbf8d277dcd7567a4f91422e0fcbcd327de7,clean,8cda14f3c5d30e2132650666896ca2d7bf76abb9cd317b16638d10360a1c7739
