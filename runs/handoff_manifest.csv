file,level,kind,corner,mode,bytes,sha256,commit,tree
hop_port_ns/hop_port_ns.gds,hop_port_ns,gds,,,34894478,ee17a6595614c1b9fb0826d97feba3cd2e978f0672edc577423472bcfafea2e1,413381ae0a5fa3d7b7d09783800274304621e96a,dirty
hop_port_ns/hop_port_ns.lef,hop_port_ns,lef,,,99259,832dba9e92ddd652c5b4051386a33cbe38f4ef3ac40a946677d9447d147f6c1e,413381ae0a5fa3d7b7d09783800274304621e96a,dirty
hop_port_ns/hop_port_ns_slow.lib,hop_port_ns,liberty,slow,,513950,bbcecb3126373040fc35f9ec6f4ac68430eaa9acea6cf4499abd2640c51e6426,413381ae0a5fa3d7b7d09783800274304621e96a,dirty
hop_port_ns/hop_port_ns_typical.lib,hop_port_ns,liberty,typical,,513446,22857884643945fd02f6344026077954301a17af8498977edcd02377ad941822,413381ae0a5fa3d7b7d09783800274304621e96a,dirty
hop_port_ns/hop_port_ns_fast.lib,hop_port_ns,liberty,fast,,512747,104a0d56922fef254c079a1435074da81c263bbd926380dabde7b68ba64e57c0,413381ae0a5fa3d7b7d09783800274304621e96a,dirty
hop_port_ns/hop_port_ns_clock.txt,hop_port_ns,clock_arrival,slow,,166,bc69027031c08766610b72d1fefb016baedc243a3f1442cedbb647ac78a56c15,413381ae0a5fa3d7b7d09783800274304621e96a,dirty
hop_port_ns/hop_port_ns.v,hop_port_ns,netlist,,,9689435,8cb3d6f83d7a8931a390df090ed9be0a302b7ff8c4218c66bc7a93d126e87a31,413381ae0a5fa3d7b7d09783800274304621e96a,dirty
hop_port_ns/hop_port_ns_slow.spef,hop_port_ns,spef,slow,,33665071,bedf33d90e90131934e8aacab7e3132a15f721bf1e8bc41a6a86242523a8e9ab,413381ae0a5fa3d7b7d09783800274304621e96a,dirty
hop_port_ns/hop_port_ns_typical.spef,hop_port_ns,spef,typical,,33665071,bedf33d90e90131934e8aacab7e3132a15f721bf1e8bc41a6a86242523a8e9ab,413381ae0a5fa3d7b7d09783800274304621e96a,dirty
hop_port_ns/hop_port_ns_fast.spef,hop_port_ns,spef,fast,,33665071,bedf33d90e90131934e8aacab7e3132a15f721bf1e8bc41a6a86242523a8e9ab,413381ae0a5fa3d7b7d09783800274304621e96a,dirty
hop_port_ns/hop_port_ns_func.sdc,hop_port_ns,sdc,,func,270102,4686af7045f72228a936a8c1634834a17c0c31ea72ed4617374a4241a2c4ad18,413381ae0a5fa3d7b7d09783800274304621e96a,dirty
hop_port_ns/hop_port_ns_shift.sdc,hop_port_ns,sdc,,shift,265821,1d400a284ee094e03093b000e04506aa1ced645d3d5543349f92317af6071217,413381ae0a5fa3d7b7d09783800274304621e96a,dirty
hop_port_ns/hop_port_ns.upf,hop_port_ns,upf,,,643,ac123f5696cb11486fe15c712de50ebe2737837b735cb2ebcdf8065a75bcac63,413381ae0a5fa3d7b7d09783800274304621e96a,dirty
hop_port_ew/hop_port_ew.gds,hop_port_ew,gds,,,33730724,734c06e150846e920fef005fa283d055674dc52d94af2adc179d6e99a096baa8,413381ae0a5fa3d7b7d09783800274304621e96a,dirty
hop_port_ew/hop_port_ew.lef,hop_port_ew,lef,,,101274,847f9a006bf6adb065bc3cc531e253808bb89878e31190b7c6ba4484d6dc8345,413381ae0a5fa3d7b7d09783800274304621e96a,dirty
hop_port_ew/hop_port_ew_slow.lib,hop_port_ew,liberty,slow,,514177,cdc00e3d29684949d0fded663d37a7cb8b651c5307b391da07c9e3c53626915e,413381ae0a5fa3d7b7d09783800274304621e96a,dirty
hop_port_ew/hop_port_ew_typical.lib,hop_port_ew,liberty,typical,,513887,22e5c7b7a7e2d0f1970220966782374d5ede5b37987279bd9f8d9d6a8c588e1a,413381ae0a5fa3d7b7d09783800274304621e96a,dirty
hop_port_ew/hop_port_ew_fast.lib,hop_port_ew,liberty,fast,,513133,bef3b0cebc63d64917418d27b65065422eb56986c0d071077f64c0c5471811e4,413381ae0a5fa3d7b7d09783800274304621e96a,dirty
hop_port_ew/hop_port_ew_clock.txt,hop_port_ew,clock_arrival,slow,,166,bcd77dd6e71af84f3aa272f05078c359a37c093cb7b6f22836f805acdc0aa3e7,413381ae0a5fa3d7b7d09783800274304621e96a,dirty
hop_port_ew/hop_port_ew.v,hop_port_ew,netlist,,,9778059,b523fdb7eae8c0f0dbca2a9fcae136c7861a8252fdcf10e6997be9276bd9a51f,413381ae0a5fa3d7b7d09783800274304621e96a,dirty
hop_port_ew/hop_port_ew_slow.spef,hop_port_ew,spef,slow,,32805282,68e5938731518a057ac9a8d66dea6359cf531f8001f871d24af089d003339953,413381ae0a5fa3d7b7d09783800274304621e96a,dirty
hop_port_ew/hop_port_ew_typical.spef,hop_port_ew,spef,typical,,32805282,68e5938731518a057ac9a8d66dea6359cf531f8001f871d24af089d003339953,413381ae0a5fa3d7b7d09783800274304621e96a,dirty
hop_port_ew/hop_port_ew_fast.spef,hop_port_ew,spef,fast,,32805282,68e5938731518a057ac9a8d66dea6359cf531f8001f871d24af089d003339953,413381ae0a5fa3d7b7d09783800274304621e96a,dirty
hop_port_ew/hop_port_ew_func.sdc,hop_port_ew,sdc,,func,268878,7204d4e99d44606cef518fa48cc712d4daf26f76cd10cfc2e617bb90715fe4c8,413381ae0a5fa3d7b7d09783800274304621e96a,dirty
hop_port_ew/hop_port_ew_shift.sdc,hop_port_ew,sdc,,shift,251133,690090ca1c70b1008b3c2d6d609cf0cdb9c7c7169bcf600a90ca4c07dd9d743b,413381ae0a5fa3d7b7d09783800274304621e96a,dirty
hop_port_ew/hop_port_ew.upf,hop_port_ew,upf,,,643,ac123f5696cb11486fe15c712de50ebe2737837b735cb2ebcdf8065a75bcac63,413381ae0a5fa3d7b7d09783800274304621e96a,dirty
router_top/router_top.gds,router_top,gds,,,154738380,9dc5c60bf585058f97f7092c4c7e7fe781f5f7f7bd5cea64b5f86a9e72356005,413381ae0a5fa3d7b7d09783800274304621e96a,dirty
router_top/router_top.lef,router_top,lef,,,390094,06f20c227fa1d67306b02ff95709d3132bef5e054cbc1d83dd62580b78f12f4e,413381ae0a5fa3d7b7d09783800274304621e96a,dirty
router_top/router_top_slow.lib,router_top,liberty,slow,,1389731,1e1bc6a3351dc9215d161dea8dbf9f23bdd5872def2417a2d96c6805bb967e2e,413381ae0a5fa3d7b7d09783800274304621e96a,dirty
router_top/router_top_typical.lib,router_top,liberty,typical,,1388094,28b67c8e1a7bf0c2b4a2b4c6aa56672c60b32e4d3e693e27e2429a1c36e6d470,413381ae0a5fa3d7b7d09783800274304621e96a,dirty
router_top/router_top_fast.lib,router_top,liberty,fast,,1385892,46d7bb63e24e0e77335693ffcd120691af93b9fdd67e08dbd70603c7ab1cec5e,413381ae0a5fa3d7b7d09783800274304621e96a,dirty
router_top/router_top_clock.txt,router_top,clock_arrival,slow,,166,e36df9280ba87e644f9cbe9449075fe0089ef0ecc279b681b24f12b6fd6f1560,413381ae0a5fa3d7b7d09783800274304621e96a,dirty
router_top/router_top.v,router_top,netlist,,,23207178,c17647ecb0ce8eb599aa3616bfbb30cf37529e83b0a6d8c5b428ce1f8375995a,413381ae0a5fa3d7b7d09783800274304621e96a,dirty
router_top/router_top_slow.spef,router_top,spef,slow,,89204510,c6d079e45616e77ce7c9cf6799ed7b2b732b79e94ba5f5dfa5e0e3420e7e33db,413381ae0a5fa3d7b7d09783800274304621e96a,dirty
router_top/router_top_typical.spef,router_top,spef,typical,,89204510,c6d079e45616e77ce7c9cf6799ed7b2b732b79e94ba5f5dfa5e0e3420e7e33db,413381ae0a5fa3d7b7d09783800274304621e96a,dirty
router_top/router_top_fast.spef,router_top,spef,fast,,89204510,c6d079e45616e77ce7c9cf6799ed7b2b732b79e94ba5f5dfa5e0e3420e7e33db,413381ae0a5fa3d7b7d09783800274304621e96a,dirty
router_top/router_top_func.sdc,router_top,sdc,,func,771240,87a49877ed7b8330874af01bd3f073328b98e31c57816a5c49d078bfcfdb02d9,413381ae0a5fa3d7b7d09783800274304621e96a,dirty
router_top/router_top_func_off.sdc,router_top,sdc,,func_off,621723,ffd5dbf5352596264ee8544d5230ee902801dd8df1db88f24e39a1b568902075,413381ae0a5fa3d7b7d09783800274304621e96a,dirty
router_top/router_top_shift.sdc,router_top,sdc,,shift,706202,9857343f71386aa3404a65797db148a6a2bf288c68c15713ebf8786c17cb6b7f,413381ae0a5fa3d7b7d09783800274304621e96a,dirty
router_top/router_top.upf,router_top,upf,,,3004,7c067d0b6efad0f87b124a374470f0dda0758236b28cbf7c90bc018acc962645,413381ae0a5fa3d7b7d09783800274304621e96a,dirty
