file,level,kind,corner,mode,bytes,sha256,commit,tree
hop_port_ns/hop_port_ns.gds,hop_port_ns,gds,,,34894478,6c11019f019a98615a255617b2fbbd08d8b8506018cb171e80738d801e9ce10d,daf6002514e5a52091e988ee4787c23ffc7e0241,clean
hop_port_ns/hop_port_ns.lef,hop_port_ns,lef,,,99259,832dba9e92ddd652c5b4051386a33cbe38f4ef3ac40a946677d9447d147f6c1e,daf6002514e5a52091e988ee4787c23ffc7e0241,clean
hop_port_ns/hop_port_ns_slow.lib,hop_port_ns,liberty,slow,,513950,bbcecb3126373040fc35f9ec6f4ac68430eaa9acea6cf4499abd2640c51e6426,daf6002514e5a52091e988ee4787c23ffc7e0241,clean
hop_port_ns/hop_port_ns_typical.lib,hop_port_ns,liberty,typical,,513446,22857884643945fd02f6344026077954301a17af8498977edcd02377ad941822,daf6002514e5a52091e988ee4787c23ffc7e0241,clean
hop_port_ns/hop_port_ns_fast.lib,hop_port_ns,liberty,fast,,512747,104a0d56922fef254c079a1435074da81c263bbd926380dabde7b68ba64e57c0,daf6002514e5a52091e988ee4787c23ffc7e0241,clean
hop_port_ns/hop_port_ns_clock.txt,hop_port_ns,clock_arrival,slow,,166,bc69027031c08766610b72d1fefb016baedc243a3f1442cedbb647ac78a56c15,daf6002514e5a52091e988ee4787c23ffc7e0241,clean
hop_port_ns/hop_port_ns.v,hop_port_ns,netlist,,,9689435,8cb3d6f83d7a8931a390df090ed9be0a302b7ff8c4218c66bc7a93d126e87a31,daf6002514e5a52091e988ee4787c23ffc7e0241,clean
hop_port_ns/hop_port_ns_slow.spef,hop_port_ns,spef,slow,,33665069,7c782bc87fd1cff4f2052accaf856368c1ab19f8a94b57afb4ba7fe06a8195a4,daf6002514e5a52091e988ee4787c23ffc7e0241,clean
hop_port_ns/hop_port_ns_typical.spef,hop_port_ns,spef,typical,,33665069,7c782bc87fd1cff4f2052accaf856368c1ab19f8a94b57afb4ba7fe06a8195a4,daf6002514e5a52091e988ee4787c23ffc7e0241,clean
hop_port_ns/hop_port_ns_fast.spef,hop_port_ns,spef,fast,,33665069,7c782bc87fd1cff4f2052accaf856368c1ab19f8a94b57afb4ba7fe06a8195a4,daf6002514e5a52091e988ee4787c23ffc7e0241,clean
hop_port_ns/hop_port_ns_func.sdc,hop_port_ns,sdc,,func,270102,4686af7045f72228a936a8c1634834a17c0c31ea72ed4617374a4241a2c4ad18,daf6002514e5a52091e988ee4787c23ffc7e0241,clean
hop_port_ns/hop_port_ns_shift.sdc,hop_port_ns,sdc,,shift,265821,1d400a284ee094e03093b000e04506aa1ced645d3d5543349f92317af6071217,daf6002514e5a52091e988ee4787c23ffc7e0241,clean
hop_port_ns/hop_port_ns.upf,hop_port_ns,upf,,,643,ac123f5696cb11486fe15c712de50ebe2737837b735cb2ebcdf8065a75bcac63,daf6002514e5a52091e988ee4787c23ffc7e0241,clean
hop_port_ew/hop_port_ew.gds,hop_port_ew,gds,,,33730724,fd9f85611db91d84610556b02857267f1df1e40da30fd69d452e454a1778ae4b,daf6002514e5a52091e988ee4787c23ffc7e0241,clean
hop_port_ew/hop_port_ew.lef,hop_port_ew,lef,,,101274,847f9a006bf6adb065bc3cc531e253808bb89878e31190b7c6ba4484d6dc8345,daf6002514e5a52091e988ee4787c23ffc7e0241,clean
hop_port_ew/hop_port_ew_slow.lib,hop_port_ew,liberty,slow,,514177,cdc00e3d29684949d0fded663d37a7cb8b651c5307b391da07c9e3c53626915e,daf6002514e5a52091e988ee4787c23ffc7e0241,clean
hop_port_ew/hop_port_ew_typical.lib,hop_port_ew,liberty,typical,,513887,22e5c7b7a7e2d0f1970220966782374d5ede5b37987279bd9f8d9d6a8c588e1a,daf6002514e5a52091e988ee4787c23ffc7e0241,clean
hop_port_ew/hop_port_ew_fast.lib,hop_port_ew,liberty,fast,,513133,bef3b0cebc63d64917418d27b65065422eb56986c0d071077f64c0c5471811e4,daf6002514e5a52091e988ee4787c23ffc7e0241,clean
hop_port_ew/hop_port_ew_clock.txt,hop_port_ew,clock_arrival,slow,,166,bcd77dd6e71af84f3aa272f05078c359a37c093cb7b6f22836f805acdc0aa3e7,daf6002514e5a52091e988ee4787c23ffc7e0241,clean
hop_port_ew/hop_port_ew.v,hop_port_ew,netlist,,,9778059,b523fdb7eae8c0f0dbca2a9fcae136c7861a8252fdcf10e6997be9276bd9a51f,daf6002514e5a52091e988ee4787c23ffc7e0241,clean
hop_port_ew/hop_port_ew_slow.spef,hop_port_ew,spef,slow,,32805280,6d5ed97a217562b2973a2ff3b8d0cdbb02f07d78db92cc86818972d29cbc4c99,daf6002514e5a52091e988ee4787c23ffc7e0241,clean
hop_port_ew/hop_port_ew_typical.spef,hop_port_ew,spef,typical,,32805280,6d5ed97a217562b2973a2ff3b8d0cdbb02f07d78db92cc86818972d29cbc4c99,daf6002514e5a52091e988ee4787c23ffc7e0241,clean
hop_port_ew/hop_port_ew_fast.spef,hop_port_ew,spef,fast,,32805280,6d5ed97a217562b2973a2ff3b8d0cdbb02f07d78db92cc86818972d29cbc4c99,daf6002514e5a52091e988ee4787c23ffc7e0241,clean
hop_port_ew/hop_port_ew_func.sdc,hop_port_ew,sdc,,func,268878,7204d4e99d44606cef518fa48cc712d4daf26f76cd10cfc2e617bb90715fe4c8,daf6002514e5a52091e988ee4787c23ffc7e0241,clean
hop_port_ew/hop_port_ew_shift.sdc,hop_port_ew,sdc,,shift,251133,690090ca1c70b1008b3c2d6d609cf0cdb9c7c7169bcf600a90ca4c07dd9d743b,daf6002514e5a52091e988ee4787c23ffc7e0241,clean
hop_port_ew/hop_port_ew.upf,hop_port_ew,upf,,,643,ac123f5696cb11486fe15c712de50ebe2737837b735cb2ebcdf8065a75bcac63,daf6002514e5a52091e988ee4787c23ffc7e0241,clean
router_top/router_top.gds,router_top,gds,,,154791134,3ae8b23aeb1f3d7039f395eb08ee0d025597f901f652aea83393d1fcdd66bc63,daf6002514e5a52091e988ee4787c23ffc7e0241,clean
router_top/router_top.lef,router_top,lef,,,390094,06f20c227fa1d67306b02ff95709d3132bef5e054cbc1d83dd62580b78f12f4e,daf6002514e5a52091e988ee4787c23ffc7e0241,clean
router_top/router_top_slow.lib,router_top,liberty,slow,,1389731,1e1bc6a3351dc9215d161dea8dbf9f23bdd5872def2417a2d96c6805bb967e2e,daf6002514e5a52091e988ee4787c23ffc7e0241,clean
router_top/router_top_typical.lib,router_top,liberty,typical,,1388094,28b67c8e1a7bf0c2b4a2b4c6aa56672c60b32e4d3e693e27e2429a1c36e6d470,daf6002514e5a52091e988ee4787c23ffc7e0241,clean
router_top/router_top_fast.lib,router_top,liberty,fast,,1385892,46d7bb63e24e0e77335693ffcd120691af93b9fdd67e08dbd70603c7ab1cec5e,daf6002514e5a52091e988ee4787c23ffc7e0241,clean
router_top/router_top_clock.txt,router_top,clock_arrival,slow,,166,e36df9280ba87e644f9cbe9449075fe0089ef0ecc279b681b24f12b6fd6f1560,daf6002514e5a52091e988ee4787c23ffc7e0241,clean
router_top/router_top.v,router_top,netlist,,,23207207,488d7380e63143c0813e665418550a0aa37a7bedaf58688df7d9b89537fd9d80,daf6002514e5a52091e988ee4787c23ffc7e0241,clean
router_top/router_top_slow.spef,router_top,spef,slow,,89204522,e7210fa6cbb67cb00ec6e9d1cc41b2b59c433fcc48cb560ca64b3205a009da83,daf6002514e5a52091e988ee4787c23ffc7e0241,clean
router_top/router_top_typical.spef,router_top,spef,typical,,89204522,e7210fa6cbb67cb00ec6e9d1cc41b2b59c433fcc48cb560ca64b3205a009da83,daf6002514e5a52091e988ee4787c23ffc7e0241,clean
router_top/router_top_fast.spef,router_top,spef,fast,,89204522,e7210fa6cbb67cb00ec6e9d1cc41b2b59c433fcc48cb560ca64b3205a009da83,daf6002514e5a52091e988ee4787c23ffc7e0241,clean
router_top/router_top_func.sdc,router_top,sdc,,func,771240,87a49877ed7b8330874af01bd3f073328b98e31c57816a5c49d078bfcfdb02d9,daf6002514e5a52091e988ee4787c23ffc7e0241,clean
router_top/router_top_func_off.sdc,router_top,sdc,,func_off,621723,ffd5dbf5352596264ee8544d5230ee902801dd8df1db88f24e39a1b568902075,daf6002514e5a52091e988ee4787c23ffc7e0241,clean
router_top/router_top_shift.sdc,router_top,sdc,,shift,706202,9857343f71386aa3404a65797db148a6a2bf288c68c15713ebf8786c17cb6b7f,daf6002514e5a52091e988ee4787c23ffc7e0241,clean
router_top/router_top.upf,router_top,upf,,,3004,7c067d0b6efad0f87b124a374470f0dda0758236b28cbf7c90bc018acc962645,daf6002514e5a52091e988ee4787c23ffc7e0241,clean
