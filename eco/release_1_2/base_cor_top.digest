# Layer digest of cor_top in 6_final.gds from the release 1.1 build of c996596, written by scripts/gds/digest.py digest
# Database unit 0.001 um
# A cell's digest on a layer is the sha256 of the sorted list of its own shapes on that layer (as klayout
# prints them, with their properties) and of its placements of cells that reach the layer (each as the placed
# cell's digest, transformation, array and properties). The line gives the top cell's digest, so cell names
# and file order do not count, and every shape and placement below the top does. Layers without shapes are
# left out. Columns: layer/datatype, shapes over the flattened hierarchy, sha256.
layer 1/0 16118992 35180f6f32ffb2588bd5a4b27caffafb6386a64c5d632a70e908adc4c10b322b
layer 5/0 12458442 60abbdd629ce101db0244309e558e57a62cc895877819ae2557165b854cd9895
layer 6/0 35512866 5f2433e66612a85eae7aa6da787486d15c2b9d327a8078297351dd98b98838e7
layer 8/0 26410518 e7191824541e4ce581de36aef30245291b332dc928c3bf13395f75de4e701b65
layer 8/2 2769210 da42a0205b98139c9b0e9efc290f397822db2ab3e4d65aa00bc5909684506f71
layer 8/25 2164722 a08989969334c16ed4c7f8c9ce4133d6c5b42850b746783a9e5e7456617d02bd
layer 8/29 423 07d8775fbf5dcb1b07a390a5ff08022526ab1cad7757ba75004a7effd5935185
layer 10/0 12430408 c487cfc654211f01fa4278554c1f8fabbe92fb0665426f6214f0c52a0e5a905b
layer 10/2 9882357 f06d24c5fac78a9fc6cc3b06e050a6d753fcbf7f09c48e6f9b5524b88d411173
layer 10/25 6361701 fb7645547e27239f2e4c76915f01c05a457d78464895f259cf2906a868d82e3d
layer 10/29 1745352 41522abadbeba3a488c853d5837020e3ebedc784ed60868c5b06b024efe6edbd
layer 14/0 3511430 6ff4de419002eb0747109776269489435f10b20f09f13e3f4767ebaaf9c583c4
layer 16/0 1080394 3454ce8d33b8d074aadde4e27417a0671b2cf4d91d3ff64272b193655c5a9be2
layer 19/0 9947464 bf0024ae8949d2912de651a7951b01576c058d81a3abd1b9fd91d4c3581ac689
layer 25/0 997920 2d0d7e11af863fc173d24d5accaa9aba0755a313c8bca6edded18ede12edef8a
layer 29/0 4985586 dfb2024d12b9ee9e5f07e2d00d19bd59f666ed6fd2e2fb4eeedf8240b114a9ac
layer 30/0 5087886 8e8743592fb9c8ba743ca6926214c830cbfb40639a4c86bc4f2c051927c9c042
layer 30/2 4631924 16ab22dee28a9b5448e3dc5465576b42b220a1ae194f9f61a17d6d9049da1c3c
layer 30/25 2716052 cd756afbcbad2397818544d02847590feb4b216a4722cd48d861b624105dc54e
layer 30/29 883680 10695ba7e2bf56832081e4d3ff21afe337e379b460b2078c9b98dd7615b91b79
layer 31/0 2629273 a4e72e5c5a838522f325e957e80dfcf7658f9f72fb7db841af7135d7c9d971cd
layer 49/0 2373319 09f2470c5fd89a00d5e0c03494ca4d4bebd0651e506fa4d709e060c78f3b811c
layer 50/0 603010 db944cddd57bf9b84f57675e6bf209d315a881e5fe932139d24327c2e64b8d83
layer 50/2 1963 e7ddbc24bbe1de5407460e8fbb70601e05a2dc70a595c94c4cfd57e05ef70efe
layer 50/25 1963 409d986b0bf197b7b5c73e2efc7b88f8100e794dca3e16c4b4879d07f5297709
layer 63/0 10611002 20f365b6aa029a50530cd63273aa64926097dcaea08ec2304a75fa2c4e2a2aca
layer 66/0 529380 2402bb2d6b062e8d45805c4a22fb18c6d189a0b94d424db6429ef83455240404
layer 67/0 158790 be2f10bfd7d11844383f7c2fa0b241b23703b45c428f78033ed692f7605c8f80
layer 99/31 4172 14b9c56fe01a5f99e9f3ff51ea49acea66e3cb3fb37630ff70a1198358bd027f
layer 125/0 73176 6be6c08c5cda58c320a335113666e2376b538ba38693849db6d66565d4722f7d
layer 126/0 29068 358ee2f5b5bb8e9b4786b881f80b13ac6203c19e3f0da68d5585750f9a54fd5c
layer 126/2 236 fd7b21f5565aba74a45d35bfbc555ea8c9e676a447f8e24a5bcad703ff70e551
layer 126/25 8 b6b5468f5f93dac60ec77726adaa503346b9d9ecfe5d77261ada43f5b928d550
layer 133/0 11010 79eab8e0d266f772d5342fb28c9be15161b51cb1b7e12996d9868b0bd66d122b
layer 134/0 2894 34b9a327b49bf38df19714b08a14528c895f765c54a6b5341b1fe4ddcb4c0ca4
layer 134/2 139 6e74f0a1b8f4b4e5a4dd08c96de620eb4d702dcefcd5990945a1142c1b5d3d7b
layer 134/25 2 f9bc52d03941bcdb3cb188d2483d4691591f212f0f577fc74747a07f085bfef4
layer 189/4 654267 d2d7f5f1b883bdf6f8bdbc8f33e81d1accd29146a90c836150a43385f1e881f2
