file,level,run,source,built,commit,tree,sha256
gds/rfu_top.gds,rfu_top,layout flow with the partitions merged,build/rfu_top/pnr/results/asap7/rfu_top/base/6_final.gds,2026-12-25 07:38:51 UTC,168f0c9e7c5b20637693092bcec0768de392e556,modified,bf976e433c5bc8f8a7c88fa6f84a9f7a59e2ee55f55d0806d6a0e949cd62a21f
netlist/rfu_bank.v,rfu_bank,layout flow,build/rfu_bank/pnr/results/asap7/rfu_bank/base/6_final.v,2026-12-25 07:37:03 UTC,168f0c9e7c5b20637693092bcec0768de392e556,modified,4fd48a7772af4664cee3ef4f807b96005e4d6b776fbb7ce6c59a95047c93d3af
netlist/rfu_frontend.v,rfu_frontend,layout flow,build/rfu_frontend/pnr/results/asap7/rfu_frontend/base/6_final.v,2026-12-25 07:37:52 UTC,168f0c9e7c5b20637693092bcec0768de392e556,modified,56c507ff683b9aaa8404b1cf51165c0b87718cc1c14fbd62d198d734f0ee6823
netlist/rfu_top.v,rfu_top,layout flow,build/rfu_top/pnr/results/asap7/rfu_top/base/6_final.v,2026-12-25 07:38:41 UTC,168f0c9e7c5b20637693092bcec0768de392e556,modified,aaa11672018d978fc421c75d689743035d96d35df740e8bd7b372f9d8efea9fc
lef/rfu_bank.lef,rfu_bank,layout views,build/rfu_bank/views/rfu_bank.lef,2026-12-25 08:21:28 UTC,168f0c9e7c5b20637693092bcec0768de392e556,modified,36038da24d41d87f9b81ad6bf761b35d4a05e82c98ca812a8b3e9e9974b51e6e
lib/rfu_bank_slow.lib,rfu_bank,layout views,build/rfu_bank/views/rfu_bank_slow.lib,2026-12-25 08:21:28 UTC,168f0c9e7c5b20637693092bcec0768de392e556,modified,396f5525eb40e31a3c5fe64cfebd31d98a8b8791c207eb3ab5de46a61902f79b
lib/rfu_bank_fast.lib,rfu_bank,layout views,build/rfu_bank/views/rfu_bank_fast.lib,2026-12-25 08:21:28 UTC,168f0c9e7c5b20637693092bcec0768de392e556,modified,28b5d66023d4177dc72f491d5654e4e0be49579b631f4538ca54420c35225d16
lef/rfu_frontend.lef,rfu_frontend,layout views,build/rfu_frontend/views/rfu_frontend.lef,2026-12-25 08:21:31 UTC,168f0c9e7c5b20637693092bcec0768de392e556,modified,6adea7820a43a3f843d8f620c51d0e28837c76933dbb0c89ad4ea0fbd4fc9ba7
lib/rfu_frontend_slow.lib,rfu_frontend,layout views,build/rfu_frontend/views/rfu_frontend_slow.lib,2026-12-25 08:21:31 UTC,168f0c9e7c5b20637693092bcec0768de392e556,modified,7d2d80f583d2310c407d209f9f22fcbeec165224c26f390d9eb266386787d2a2
lib/rfu_frontend_fast.lib,rfu_frontend,layout views,build/rfu_frontend/views/rfu_frontend_fast.lib,2026-12-25 08:21:31 UTC,168f0c9e7c5b20637693092bcec0768de392e556,modified,a87dbb24149d3cfa2183aacbeda224c02b1579049235f9bfd1689606692f5ae8
lef/rfu_top.lef,rfu_top,layout views,build/rfu_top/views/rfu_top.lef,2026-12-25 08:21:34 UTC,168f0c9e7c5b20637693092bcec0768de392e556,modified,f45a46da9e021ea61fb96bdf3761b0629a4df1f7e83cb28bae052ba7671d2cc0
lib/rfu_top_slow.lib,rfu_top,layout views,build/rfu_top/views/rfu_top_slow.lib,2026-12-25 08:21:34 UTC,168f0c9e7c5b20637693092bcec0768de392e556,modified,27b708c5571dafabb25985d1234b000ebf0046bc8b14b4ce8cdf616419a6bb20
lib/rfu_top_fast.lib,rfu_top,layout views,build/rfu_top/views/rfu_top_fast.lib,2026-12-25 08:21:34 UTC,168f0c9e7c5b20637693092bcec0768de392e556,modified,0bb6191cddc1f37d56fae08fd7be736b29ce5689893cd251dcdfaafd0b89a35b
lib/rfu_bank_typical.lib,rfu_bank,typical views written for the top,build/rfu_top/views/rfu_bank_typical.lib,2026-12-25 08:21:36 UTC,168f0c9e7c5b20637693092bcec0768de392e556,modified,989f7a649c34cbbf3bfe686c21844c1bd5d853656a495c29e2f251d47aca386a
lib/rfu_frontend_typical.lib,rfu_frontend,typical views written for the top,build/rfu_top/views/rfu_frontend_typical.lib,2026-12-25 08:21:38 UTC,168f0c9e7c5b20637693092bcec0768de392e556,modified,ba31c8be8fe2de95a22d9a73934657919051a101c6f0839ba7669dabb5a977db
spef/rfu_bank.FF.spef,rfu_bank,sign-off extraction (PASS),build/signoff/rfu_bank/parasitics/FF.spef,2026-12-25 07:39:01 UTC,168f0c9e7c5b20637693092bcec0768de392e556,modified,989f173736b214b7a0379257eec61e0fdb3fa7554019ea7db97ebb4aafbeb2b3
spef/rfu_bank.SS.spef,rfu_bank,sign-off extraction (PASS),build/signoff/rfu_bank/parasitics/SS.spef,2026-12-25 07:39:01 UTC,168f0c9e7c5b20637693092bcec0768de392e556,modified,989f173736b214b7a0379257eec61e0fdb3fa7554019ea7db97ebb4aafbeb2b3
spef/rfu_bank.TT.spef,rfu_bank,sign-off extraction (PASS),build/signoff/rfu_bank/parasitics/TT.spef,2026-12-25 07:39:00 UTC,168f0c9e7c5b20637693092bcec0768de392e556,modified,989f173736b214b7a0379257eec61e0fdb3fa7554019ea7db97ebb4aafbeb2b3
spef/rfu_frontend.FF.spef,rfu_frontend,sign-off extraction (PASS),build/signoff/rfu_frontend/parasitics/FF.spef,2026-12-25 07:48:26 UTC,168f0c9e7c5b20637693092bcec0768de392e556,modified,6d2e13fe7d6e7c991772b3af7abc5c4dddf265c3959743f8cec190ab51b4f5d0
spef/rfu_frontend.SS.spef,rfu_frontend,sign-off extraction (PASS),build/signoff/rfu_frontend/parasitics/SS.spef,2026-12-25 07:48:26 UTC,168f0c9e7c5b20637693092bcec0768de392e556,modified,6d2e13fe7d6e7c991772b3af7abc5c4dddf265c3959743f8cec190ab51b4f5d0
spef/rfu_frontend.TT.spef,rfu_frontend,sign-off extraction (PASS),build/signoff/rfu_frontend/parasitics/TT.spef,2026-12-25 07:48:26 UTC,168f0c9e7c5b20637693092bcec0768de392e556,modified,6d2e13fe7d6e7c991772b3af7abc5c4dddf265c3959743f8cec190ab51b4f5d0
spef/rfu_top.FF.spef,rfu_top,sign-off extraction (PASS),build/signoff/rfu_top/parasitics/FF.spef,2026-12-25 07:57:42 UTC,168f0c9e7c5b20637693092bcec0768de392e556,modified,27f51bd4c186eca97cf1a2424ea3fc0fedf7e249b5ef8f7b3e02a602a36ac4e7
spef/rfu_top.SS.spef,rfu_top,sign-off extraction (PASS),build/signoff/rfu_top/parasitics/SS.spef,2026-12-25 07:57:42 UTC,168f0c9e7c5b20637693092bcec0768de392e556,modified,27f51bd4c186eca97cf1a2424ea3fc0fedf7e249b5ef8f7b3e02a602a36ac4e7
spef/rfu_top.TT.spef,rfu_top,sign-off extraction (PASS),build/signoff/rfu_top/parasitics/TT.spef,2026-12-25 07:57:41 UTC,168f0c9e7c5b20637693092bcec0768de392e556,modified,27f51bd4c186eca97cf1a2424ea3fc0fedf7e249b5ef8f7b3e02a602a36ac4e7
sdc/rfu_bank.func.sdc,rfu_bank,constraints,constraints/rfu_bank.func.sdc,2026-12-25 07:36:06 UTC,168f0c9e7c5b20637693092bcec0768de392e556,modified,9c9edf826a7049685bf445a1e8f16a641a7a5537037b60ba51bcb4f1ad1777f1
sdc/rfu_bank.shift.sdc,rfu_bank,constraints,constraints/rfu_bank.shift.sdc,2026-12-25 07:36:06 UTC,168f0c9e7c5b20637693092bcec0768de392e556,modified,790d98a52b63253338204a33194b37b85d4ad0d9e45e6cc6f82ae40de0b37cca
sdc/rfu_frontend.func.sdc,rfu_frontend,constraints,constraints/rfu_frontend.func.sdc,2026-12-25 07:36:06 UTC,168f0c9e7c5b20637693092bcec0768de392e556,modified,032c751afa6592cd6524c20c7ac06b0b34b3cfb9b0f19dac5d3796d99b895f77
sdc/rfu_frontend.shift.sdc,rfu_frontend,constraints,constraints/rfu_frontend.shift.sdc,2026-12-25 07:36:06 UTC,168f0c9e7c5b20637693092bcec0768de392e556,modified,0fd79ef96de4afece16d0b8fa8ad2e456a838c405a3c2f68afbfd65d8d58ef9e
sdc/rfu_top.func.sdc,rfu_top,constraints,constraints/rfu_top.func.sdc,2026-12-25 07:36:06 UTC,168f0c9e7c5b20637693092bcec0768de392e556,modified,f93219f7ef7a34ae71dee11452afd08862bdf1f0517474b16a64f9fa1d5f94ca
sdc/rfu_top.shift.sdc,rfu_top,constraints,constraints/rfu_top.shift.sdc,2026-12-25 07:36:06 UTC,168f0c9e7c5b20637693092bcec0768de392e556,modified,2c7575bb27f4cfd5d11674f15a8d6ccc68e83b7f411620edab2d2c971890a258
sdc/port_budgets.csv,rfu_bank rfu_frontend,port budgets from the SDC,build/handoff-work/port_budgets.csv,2026-12-25 08:21:51 UTC,168f0c9e7c5b20637693092bcec0768de392e556,modified,1f63ea237b19e52df3165ea0ce9e4db9d0929ee4a163307dd01bd663ad3c3554
timing/flat.func.slow.rpt,rfu_top,flat timing PASS (setup 32.6 ps and hold 23.7 ps),build/checks/flat/func.slow.rpt,2026-12-25 08:21:41 UTC,168f0c9e7c5b20637693092bcec0768de392e556,modified,15da4efd3a8794a1878d783bce19e8868710bf8ca78d260263eff9b6083170cc
timing/flat.func.fast.rpt,rfu_top,flat timing PASS (setup 267.9 ps and hold 9.3 ps),build/checks/flat/func.fast.rpt,2026-12-25 08:21:44 UTC,168f0c9e7c5b20637693092bcec0768de392e556,modified,0929b523cd00082212001cfd06a624c891a295c8db9087288f422d9ea7d845ed
timing/flat.shift.slow.rpt,rfu_top,flat timing PASS (setup 7494.9 ps and hold 23.7 ps),build/checks/flat/shift.slow.rpt,2026-12-25 08:21:47 UTC,168f0c9e7c5b20637693092bcec0768de392e556,modified,d816390f182d4e0c1253b4bc90bbb97e88b829633b31d36cc0677553102eb513
timing/flat.shift.fast.rpt,rfu_top,flat timing PASS (setup 7737.3 ps and hold 9.3 ps),build/checks/flat/shift.fast.rpt,2026-12-25 08:21:49 UTC,168f0c9e7c5b20637693092bcec0768de392e556,modified,8522a395e420398fa25b8a0200de733e2e0ae12bb8a26e5259f2bbf62c6c5d2c
workload/workload.final.log,rfu_top,workload simulation,build/workload/workload.final.log,2026-12-25 08:21:51 UTC,168f0c9e7c5b20637693092bcec0768de392e556,modified,45e388f2261bf6f8942fee1317fae3cb7bfc7fa7adcb6f3c530204497cec457c
timing/flat_timing.txt,rfu_top,flat timing verdicts,build/checks/flat,2026-12-25 08:21:51 UTC,168f0c9e7c5b20637693092bcec0768de392e556,modified,3251513c4d9f917d8b8c4cc273421446bed913a413a504af5a1732084e7a3695
