14c7860bde997c652c893c86871c7887cedde9ff3dad3220c1ac5042b9d4920d  build/rfu_bank/pnr/results/asap7/rfu_bank/error_index/6_final.def
1b024d37a113fe991adef96121f92e610e461038c69a4ea4f9301c4856e13366  build/rfu_frontend/pnr/results/asap7/rfu_frontend/base/6_final.def
4c08153fcfc19f4e627ae18e9cfd898bb41e25ab3ce22000328e5d710a53617b  build/rfu_top/pnr/results/asap7/rfu_top/error_index/6_final.def
943c9bcfea63efe63ab55dee34a8551f3bf900a8b44312b8561403c92a5d7e61  build/eco/error_index/rfu_top/final.def
15891c2e36107ca0edafba5301c8f080ed96010bf40be5715da3adad9388685e  build/rfu_bank/pnr/results/asap7/rfu_bank/error_index/6_final.v
56c507ff683b9aaa8404b1cf51165c0b87718cc1c14fbd62d198d734f0ee6823  build/rfu_frontend/pnr/results/asap7/rfu_frontend/base/6_final.v
aaa11672018d978fc421c75d689743035d96d35df740e8bd7b372f9d8efea9fc  build/rfu_top/pnr/results/asap7/rfu_top/base/6_final.v
36038da24d41d87f9b81ad6bf761b35d4a05e82c98ca812a8b3e9e9974b51e6e  build/eco/error_index/rfu_bank/views/rfu_bank.lef
3ab3160f145588f3c7545c67bef7bba4605b2e476b2b89f109a03e3ebe477bed  build/eco/error_index/rfu_bank/views/rfu_bank_slow.lib
d429fdb5b18e89f8d8f720490c65dbb1595089de1c3daca29cab1764b16d2f5a  build/eco/error_index/rfu_bank/views/rfu_bank_fast.lib
6adea7820a43a3f843d8f620c51d0e28837c76933dbb0c89ad4ea0fbd4fc9ba7  build/rfu_frontend/views/rfu_frontend.lef
7d2d80f583d2310c407d209f9f22fcbeec165224c26f390d9eb266386787d2a2  build/rfu_frontend/views/rfu_frontend_slow.lib
a87dbb24149d3cfa2183aacbeda224c02b1579049235f9bfd1689606692f5ae8  build/rfu_frontend/views/rfu_frontend_fast.lib
