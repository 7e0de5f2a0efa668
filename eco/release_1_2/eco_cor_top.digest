# Layer digest of cor_top in 6_final.gds from the release 1.2 build of dd50483, written by scripts/gds/digest.py digest
# Database unit 0.001 um
# A cell's digest on a layer is the sha256 of the sorted list of its own shapes on that layer (as klayout
# prints them, with their properties) and of its placements of cells that reach the layer (each as the placed
# cell's digest, transformation, array and properties). The line gives the top cell's digest, so cell names
# and file order do not count, and every shape and placement below the top does. Layers without shapes are
# left out. Columns: layer/datatype, shapes over the flattened hierarchy, sha256.
layer 1/0 16118992 35180f6f32ffb2588bd5a4b27caffafb6386a64c5d632a70e908adc4c10b322b
layer 5/0 12458442 60abbdd629ce101db0244309e558e57a62cc895877819ae2557165b854cd9895
layer 6/0 35512866 5f2433e66612a85eae7aa6da787486d15c2b9d327a8078297351dd98b98838e7
layer 8/0 26410532 de06d21881d027122e702e75cb4ee54efda95e74d89023b941797310a1ab0d15
layer 8/2 2769210 da42a0205b98139c9b0e9efc290f397822db2ab3e4d65aa00bc5909684506f71
layer 8/25 2164722 a08989969334c16ed4c7f8c9ce4133d6c5b42850b746783a9e5e7456617d02bd
layer 8/29 423 07d8775fbf5dcb1b07a390a5ff08022526ab1cad7757ba75004a7effd5935185
layer 10/0 12430535 6cb1d298e97ea852ff6221389011e18ba9fc9dd33ac0a1db3cad91b7facedfd4
layer 10/2 9882357 f06d24c5fac78a9fc6cc3b06e050a6d753fcbf7f09c48e6f9b5524b88d411173
layer 10/25 6361701 fb7645547e27239f2e4c76915f01c05a457d78464895f259cf2906a868d82e3d
layer 10/29 1745352 41522abadbeba3a488c853d5837020e3ebedc784ed60868c5b06b024efe6edbd
layer 14/0 3511430 6ff4de419002eb0747109776269489435f10b20f09f13e3f4767ebaaf9c583c4
layer 16/0 1080394 3454ce8d33b8d074aadde4e27417a0671b2cf4d91d3ff64272b193655c5a9be2
layer 19/0 9947478 180c2edf37e22273844e2a1a3d5fcbd5478b45462db890485ff0dca87af75657
layer 25/0 997920 2d0d7e11af863fc173d24d5accaa9aba0755a313c8bca6edded18ede12edef8a
layer 29/0 4985638 d9efb5a50b64beefd8822cb36573c6c50bb7f90ce6b371e46ed9ccd84d70310f
layer 30/0 5088053 9432ea05b8ca2885c0b41658f09ba5d0d05868b073e6daadcbcb78832561b25a
layer 30/2 4631924 16ab22dee28a9b5448e3dc5465576b42b220a1ae194f9f61a17d6d9049da1c3c
layer 30/25 2716052 cd756afbcbad2397818544d02847590feb4b216a4722cd48d861b624105dc54e
layer 30/29 883680 10695ba7e2bf56832081e4d3ff21afe337e379b460b2078c9b98dd7615b91b79
layer 31/0 2629273 a4e72e5c5a838522f325e957e80dfcf7658f9f72fb7db841af7135d7c9d971cd
layer 49/0 2373393 004a68e87fa56c3e562e4b19cbced4aa724b9e571c1d25a6ca77c905fee5f14c
layer 50/0 603141 ebfce9a5eea65a365f4ed00e8cade65b1a02046850a35d0dfb9cbe4348ddd684
layer 50/2 1963 e7ddbc24bbe1de5407460e8fbb70601e05a2dc70a595c94c4cfd57e05ef70efe
layer 50/25 1963 409d986b0bf197b7b5c73e2efc7b88f8100e794dca3e16c4b4879d07f5297709
layer 63/0 10611002 20f365b6aa029a50530cd63273aa64926097dcaea08ec2304a75fa2c4e2a2aca
layer 66/0 529404 a4873d480a2c87e945745a01cfcf2ab89047128b2fec9305b34d465846b3e6cd
layer 67/0 158822 6e549c342e1f44138b0cf5b6f3f4eb171ea9849a45bb73d48425f14d33e3dceb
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
# Views, as the sha256 of each file without a SPEF's *DATE line (they hold no other paths or dates)
file cor_top.lef f7e94a556ef76753fe1d679b924aeb1e778e4f26a77e99462cacf98d5c2f77c9
file cor_top.v ba5c4c9b34ecaa7020ac91ef3f4bf59be827297e055fff4ee9f178c2826e9783
file cor_top_slow.lib f94ee418a880e16c57aafe9fe666d76e489edfb31343f62140d2fd1f15fb4e54
file cor_top_typ.lib b4857563d80a49d428514c00f11062a46571adc09998d4252989312c8db571d4
file cor_top_fast.lib 1b886ef9c88787ce8affd4e1559608b56095d25b9889b06dba331b45d2c1d9d4
file cor_top_slow.spef 6b0eee290e027e26130f6b9efae06d3d450bd8a21c549ce5631b27b0b6236c9f
file cor_top_typ.spef 11d160900a73b1c90e5c47373f6ac4d66cab5540760eb4f2dd6539c70f56718e
file cor_top_fast.spef bb6399641d28075e975889ded211ed2664594179070bb4acaf67027b75831b22
file cor_top_spares.txt bfdc5ebe0ed5100ede3d8de41614fc977805224d0d9201ab5660977a7ad6fba0
