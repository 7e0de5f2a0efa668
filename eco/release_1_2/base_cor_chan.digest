# Layer digest of cor_chan in 6_final.gds from the release 1.1 build of c996596, written by scripts/gds/digest.py digest
# Database unit 0.001 um
# A cell's digest on a layer is the sha256 of the sorted list of its own shapes on that layer (as klayout
# prints them, with their properties) and of its placements of cells that reach the layer (each as the placed
# cell's digest, transformation, array and properties). The line gives the top cell's digest, so cell names
# and file order do not count, and every shape and placement below the top does. Layers without shapes are
# left out. Columns: layer/datatype, shapes over the flattened hierarchy, sha256.
layer 1/0 1251902 a9af246bc751b5493d3c81df572a8890d3e69d04b2172db0e9ca64463f28bba6
layer 5/0 961681 61451f8362427376d6f9baa7d3b4edb2be9d78145f5f3ffde7d30037e849e91f
layer 6/0 2940558 ce43a4303db62598301d20243433d17d6de51eb7fcf65c80a0086142386155b9
layer 8/0 2040474 3281c4709992c3be299b9c2746f90c41a1f4e6a39a62fbaeb75ee79f2fe1b8cf
layer 8/2 240459 63d23d24cc58b60a93917806e736858bb026b0c7f238afa48827d39cdb0bbb01
layer 8/25 196595 e2de9f07453f01b5c7da096ff953e247a359924d2b4a52bcb01c0e2cd96b5f53
layer 8/29 24 38afc1c033763d86c01add4dfe51105ea5110b9479ae35aae00fd2be3c134212
layer 10/0 1030063 4f0e6ed30a1348194b5a45c2344a2391ef552887d6d58fddaf2f899af0c7be38
layer 10/2 742525 b796c8885027ee483cea31d5ed51eabd8d17948cdad76d649e762aa037216d1c
layer 10/25 478269 33f085975a5165e0afcedeed8e89d28137516e09c9a25b301f328af3110c6a1a
layer 10/29 131104 06b14901e221b76e6c46eb36138eec1c1f75fc1a316ab83f7a35c76b1289f7f7
layer 14/0 284220 7c88eeb219699af3e3f2c7580703a451d9d21d5f16d88b4bfb7ceee8eb0e319d
layer 16/0 80830 b20c0109d22cc396ff563b53a6f16d4b15b6e29ebda5c49fc482660cf8499983
layer 19/0 772614 a8127127d11181e65d037c9f85ccf7bde05ac78b4428b1091f0551e73345b9ad
layer 25/0 74880 3e3cd4c927b5e7928f09f618f2844f6904069e2febc265f4587ed4d01df74b14
layer 29/0 399228 726321606c95d46fda233bc5c4275fcfc80f8fa278466df1790ba90c11b90df2
layer 30/0 428496 210ddc5c12d3b5ebe1c6f87272e3d311371edb8efb46f0b330565d74e954d8bd
layer 30/2 347532 f19f593bd60861dfe49c363c75be9018bb17c837c3049053dbdbdf400a119df7
layer 30/25 204556 2b19d6dc7da04f1eaa567990410501685592ad6ff820ba777deafc6ff93b9e59
layer 30/29 66304 6b2f8a7cc272be9d2ca57380d0eefe0a8976a530936b83918a5946a971e60ed3
layer 31/0 207270 08f59113d9a06def37e7d17fa8953535b9ae8fff2547964e1517079f87bcf308
layer 49/0 191710 3f8b157b3c3c4d2fe4bde226fbdabe18d97e908d5323e161dec1d9489fd4ff15
layer 50/0 54779 a48b2f2ff5c8676051b5ca5313e96a919aa7877f7024a93cc2991d241b4a1bea
layer 50/2 400 cac12877d057ee5a1b8d0172f82ea99d1b63a81fde58be9aa5c3074b82e9e2f0
layer 50/25 400 47df07ec7db35f31c4326859990b16c667122fa697814bf54fa9e0da91827db6
layer 63/0 796338 8503518533d12a8ba17d17f81167d69bc563333283611874740d200f4107196e
layer 66/0 107640 22c13a942b06b82653111a505f81f3b1b83fec46c7d41ea8f0a7d44ba87fa4dc
layer 67/0 21338 d63eb5fc140610a3f692eb2b7de0ff09e1174fe2c8372d1a1497df55c611c218
layer 99/31 66 f7dc3446e326a10f8baa6e4d2cb882a6f2c9911aa722c5630841a1a89a5c6b67
layer 125/0 15651 ae4afdff3dc280e55caee9a075f38f88cff94f397b2e41b3c9bc0db9902fd2d9
layer 126/0 5349 97780a421e3746c02c673cfc41dd41fe1539a5895ec5af11d20471c74d067f26
layer 126/2 59 266698a2d63bda892b1cadeeaf04514bb2db5efc6b71f8c5f110317561e12f86
layer 126/25 2 ee041e38a47f0d40d16a85b4574656af3ae8094b7828116bbfad9b90be8c31e3
layer 189/4 59409 2bbd6be31e690d20a2539f886a627703860160ae851963d6dce4aa7f8a439b44
# Views that the top reads, as the sha256 of each file (they hold no paths or dates)
file cor_chan.lef edecf54b0a9d3648b6cbca8b5f36a63b5660b17b695ebc95adf91265e94004f6
file cor_chan_fast.lib e4d4be3b36dbe49cc9e266f9ec66715f80ca3dfe53dafa51f525c6a80e22109c
file cor_chan_slow.lib 585176f0c3f9bd81e42785bbfaa8dbb578f7107901edaa174f7986b9afb9b428
file cor_chan_typ.lib cc1c3fe94ae6fead5d0dedf8c9c37f466e3d87e1757e5bf77ee7dc58004cad2c
