50862d598949f577dacd2e7429a0b8f276fc0f4e50652b32ddbb79ee55eb4cb6  build/rfu_bank/pnr/results/asap7/rfu_bank/base/6_final.def
1b024d37a113fe991adef96121f92e610e461038c69a4ea4f9301c4856e13366  build/rfu_frontend/pnr/results/asap7/rfu_frontend/base/6_final.def
4c08153fcfc19f4e627ae18e9cfd898bb41e25ab3ce22000328e5d710a53617b  build/rfu_top/pnr/results/asap7/rfu_top/base/6_final.def
4fd48a7772af4664cee3ef4f807b96005e4d6b776fbb7ce6c59a95047c93d3af  build/rfu_bank/pnr/results/asap7/rfu_bank/base/6_final.v
56c507ff683b9aaa8404b1cf51165c0b87718cc1c14fbd62d198d734f0ee6823  build/rfu_frontend/pnr/results/asap7/rfu_frontend/base/6_final.v
aaa11672018d978fc421c75d689743035d96d35df740e8bd7b372f9d8efea9fc  build/rfu_top/pnr/results/asap7/rfu_top/base/6_final.v
36038da24d41d87f9b81ad6bf761b35d4a05e82c98ca812a8b3e9e9974b51e6e  build/rfu_bank/views/rfu_bank.lef
396f5525eb40e31a3c5fe64cfebd31d98a8b8791c207eb3ab5de46a61902f79b  build/rfu_bank/views/rfu_bank_slow.lib
28b5d66023d4177dc72f491d5654e4e0be49579b631f4538ca54420c35225d16  build/rfu_bank/views/rfu_bank_fast.lib
6adea7820a43a3f843d8f620c51d0e28837c76933dbb0c89ad4ea0fbd4fc9ba7  build/rfu_frontend/views/rfu_frontend.lef
7d2d80f583d2310c407d209f9f22fcbeec165224c26f390d9eb266386787d2a2  build/rfu_frontend/views/rfu_frontend_slow.lib
a87dbb24149d3cfa2183aacbeda224c02b1579049235f9bfd1689606692f5ae8  build/rfu_frontend/views/rfu_frontend_fast.lib
