c75cae38deebafd68645301130524db3480ccd0dbbc3ff3a38132e60fcee1e32  build/rfu_bank/pnr/results/asap7/rfu_bank/spare_cells/6_final.def
2db073ac6fc3f4828539e8c122625ebc0dfb811134025d0dca18f91b0a37585f  build/rfu_frontend/pnr/results/asap7/rfu_frontend/spare_cells/6_final.def
6d0d4c86cd4bf2168e83490fad39461c6efa639f9a4f68080341533f15a1b7d9  build/rfu_top/pnr/results/asap7/rfu_top/spare_cells/6_final.def
1c6eaa1da929f80933894ec08d71066803e5e5a7c14ca6cca4173c282be16ced  build/rfu_top/pnr/results/asap7/rfu_top/spare_cells/final.def
b931ec6e799ed56d23f7bba9fd54f3c1c128815f3c1ed81842f373dfa62a3b63  build/rfu_bank/pnr/results/asap7/rfu_bank/spare_cells/6_final.v
434671cea51f64115f96281173c87d7e42bb5480b46c562b5752664a4ebc7a20  build/rfu_frontend/pnr/results/asap7/rfu_frontend/spare_cells/6_final.v
fc3fad6c6edccaf6114bc6266cb210ed04e24fddafce01f46baa610ee4fc2c0f  build/rfu_top/pnr/results/asap7/rfu_top/spare_cells/6_final.v
36038da24d41d87f9b81ad6bf761b35d4a05e82c98ca812a8b3e9e9974b51e6e  build/eco/spare_cells/rfu_bank/views/rfu_bank.lef
5ba36fc0db303b154ba3c567ceec4d20e7231fe064164fa4bbc3d1c1920a627e  build/eco/spare_cells/rfu_bank/views/rfu_bank_slow.lib
99c04a0ae8a2d59f9324b3f721544967a902f4ddee45ab86574017c8bb7c7115  build/eco/spare_cells/rfu_bank/views/rfu_bank_fast.lib
93b11cc65394e687303f561f117632a93675390ef8ae9b522ed041642d362cbb  build/eco/spare_cells/rfu_bank/views/rfu_bank_typical.lib
6adea7820a43a3f843d8f620c51d0e28837c76933dbb0c89ad4ea0fbd4fc9ba7  build/eco/spare_cells/rfu_frontend/views/rfu_frontend.lef
f6820f1f3533d4e1e5b1786ca7dd9ed7eea0c4493d4715a7eb02e585a6f3908b  build/eco/spare_cells/rfu_frontend/views/rfu_frontend_slow.lib
be33a87fe5adc68b6e8e7809f629e1699c6a396fab9b44da53979c5b403739cf  build/eco/spare_cells/rfu_frontend/views/rfu_frontend_fast.lib
0b55da6e926da8f4d41bfcea5f2fcad6c50a00ed81a8ed743580014a7204ad06  build/eco/spare_cells/rfu_frontend/views/rfu_frontend_typical.lib
