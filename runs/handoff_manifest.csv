file,level,kind,corner,mode,bytes,sha256,commit,tree
hop_port_ns/hop_port_ns.gds,hop_port_ns,gds,,,34743446,abb158adb9580e592e10db6a65389ac4330451b606d5aa87a2422794ac374950,8785b3baa29434a1811328cdfadd0e2a90b9242b,clean
hop_port_ns/hop_port_ns.lef,hop_port_ns,lef,,,99259,832dba9e92ddd652c5b4051386a33cbe38f4ef3ac40a946677d9447d147f6c1e,8785b3baa29434a1811328cdfadd0e2a90b9242b,clean
hop_port_ns/hop_port_ns_slow.lib,hop_port_ns,liberty,slow,,514571,656b100933185d98a9faa923d7137383a076bcfa00c9b41f260d1fa2b2f89237,8785b3baa29434a1811328cdfadd0e2a90b9242b,clean
hop_port_ns/hop_port_ns_typical.lib,hop_port_ns,liberty,typical,,514283,de08106aacb27587c00172726865e80f89eb022b1a3d304708e4b8b221c42d06,8785b3baa29434a1811328cdfadd0e2a90b9242b,clean
hop_port_ns/hop_port_ns_fast.lib,hop_port_ns,liberty,fast,,513456,4cfc51a562c310a21aa34c33f23f71b372ee963124d5ef7a3180a67434cf1dd6,8785b3baa29434a1811328cdfadd0e2a90b9242b,clean
hop_port_ns/hop_port_ns_clock.txt,hop_port_ns,clock_arrival,slow,,166,3ac3bb2ac2871c4230524577ebcf85b53318ed874fe65d9409c4e287163a0a18,8785b3baa29434a1811328cdfadd0e2a90b9242b,clean
hop_port_ns/hop_port_ns.v,hop_port_ns,netlist,,,9496553,95d07f5d1655dd559b79f0e806e8d4b8e7617e4664068b972e89a88adb7796fa,8785b3baa29434a1811328cdfadd0e2a90b9242b,clean
hop_port_ns/hop_port_ns_slow.spef,hop_port_ns,spef,slow,,33937075,dc4407c7dfd73ee102affda6c416132b9cac470b7342ec9993d540efcf4a0d7c,8785b3baa29434a1811328cdfadd0e2a90b9242b,clean
hop_port_ns/hop_port_ns_typical.spef,hop_port_ns,spef,typical,,33937075,dc4407c7dfd73ee102affda6c416132b9cac470b7342ec9993d540efcf4a0d7c,8785b3baa29434a1811328cdfadd0e2a90b9242b,clean
hop_port_ns/hop_port_ns_fast.spef,hop_port_ns,spef,fast,,33937075,dc4407c7dfd73ee102affda6c416132b9cac470b7342ec9993d540efcf4a0d7c,8785b3baa29434a1811328cdfadd0e2a90b9242b,clean
hop_port_ns/hop_port_ns_func.sdc,hop_port_ns,sdc,,func,246842,7b12c793e998ea1aa49b0837935109fea9c7b948884f21bf86a1a82f532557e5,8785b3baa29434a1811328cdfadd0e2a90b9242b,clean
hop_port_ns/hop_port_ns_shift.sdc,hop_port_ns,sdc,,shift,246233,aca2eb6db075cb0c0b38d8ed7181ea8242e4bf44f0b6719437709b8ccb2ce4da,8785b3baa29434a1811328cdfadd0e2a90b9242b,clean
hop_port_ns/hop_port_ns.upf,hop_port_ns,upf,,,643,ac123f5696cb11486fe15c712de50ebe2737837b735cb2ebcdf8065a75bcac63,8785b3baa29434a1811328cdfadd0e2a90b9242b,clean
hop_port_ew/hop_port_ew.gds,hop_port_ew,gds,,,33543784,aef0a084533cba0dac26175c6d095d01fc6670d8e5800b7a2766db29267396a6,8785b3baa29434a1811328cdfadd0e2a90b9242b,clean
hop_port_ew/hop_port_ew.lef,hop_port_ew,lef,,,101274,847f9a006bf6adb065bc3cc531e253808bb89878e31190b7c6ba4484d6dc8345,8785b3baa29434a1811328cdfadd0e2a90b9242b,clean
hop_port_ew/hop_port_ew_slow.lib,hop_port_ew,liberty,slow,,514889,74a9072ba7b5befbb981ea29d721c4ef066709c4cd7a35bb94b6e2b5290f7567,8785b3baa29434a1811328cdfadd0e2a90b9242b,clean
hop_port_ew/hop_port_ew_typical.lib,hop_port_ew,liberty,typical,,514562,6113f803750ce14a9c9729a85ea79f4da8dca523664e7da85c2654d76eb6399e,8785b3baa29434a1811328cdfadd0e2a90b9242b,clean
hop_port_ew/hop_port_ew_fast.lib,hop_port_ew,liberty,fast,,514048,584eadb767397eda8db2f4b742fe3a2ab3489e9ce5d9e32eb2aae5caec4d1a17,8785b3baa29434a1811328cdfadd0e2a90b9242b,clean
hop_port_ew/hop_port_ew_clock.txt,hop_port_ew,clock_arrival,slow,,166,4ab8dff406404cd44bba080b2a1ee047fa8faec9686c7034323e8e3abfb04fa4,8785b3baa29434a1811328cdfadd0e2a90b9242b,clean
hop_port_ew/hop_port_ew.v,hop_port_ew,netlist,,,9796689,1ad775eca519201f42d43d8b8fd5d4a48c5ef1b874146f68421385af997bbb57,8785b3baa29434a1811328cdfadd0e2a90b9242b,clean
hop_port_ew/hop_port_ew_slow.spef,hop_port_ew,spef,slow,,32787927,3bf6caac38fa0c9b3814c4e8ccdcac32e8fe8a1a061f45add1cbf91d9c72c89e,8785b3baa29434a1811328cdfadd0e2a90b9242b,clean
hop_port_ew/hop_port_ew_typical.spef,hop_port_ew,spef,typical,,32787927,3bf6caac38fa0c9b3814c4e8ccdcac32e8fe8a1a061f45add1cbf91d9c72c89e,8785b3baa29434a1811328cdfadd0e2a90b9242b,clean
hop_port_ew/hop_port_ew_fast.spef,hop_port_ew,spef,fast,,32787927,3bf6caac38fa0c9b3814c4e8ccdcac32e8fe8a1a061f45add1cbf91d9c72c89e,8785b3baa29434a1811328cdfadd0e2a90b9242b,clean
hop_port_ew/hop_port_ew_func.sdc,hop_port_ew,sdc,,func,270098,3e6e4bad4c73271b095cc2019334947f9caf65100f54d910669cf133417e2b48,8785b3baa29434a1811328cdfadd0e2a90b9242b,clean
hop_port_ew/hop_port_ew_shift.sdc,hop_port_ew,sdc,,shift,274385,79b173661f1f363a4d18bd21aa4667b87fbbd05fb6991449d49413667e637f13,8785b3baa29434a1811328cdfadd0e2a90b9242b,clean
hop_port_ew/hop_port_ew.upf,hop_port_ew,upf,,,643,ac123f5696cb11486fe15c712de50ebe2737837b735cb2ebcdf8065a75bcac63,8785b3baa29434a1811328cdfadd0e2a90b9242b,clean
router_top/router_top.gds,router_top,gds,,,153322924,b771e066bce2535149bf679cea207f4d12d730ee062feaff8812361f7a0fd55e,8785b3baa29434a1811328cdfadd0e2a90b9242b,clean
router_top/router_top.lef,router_top,lef,,,390094,06f20c227fa1d67306b02ff95709d3132bef5e054cbc1d83dd62580b78f12f4e,8785b3baa29434a1811328cdfadd0e2a90b9242b,clean
router_top/router_top_slow.lib,router_top,liberty,slow,,1390379,631853249de60bf85bc3e249a5a90e0f6c0ff84b01aef8b701e7c543456afb50,8785b3baa29434a1811328cdfadd0e2a90b9242b,clean
router_top/router_top_typical.lib,router_top,liberty,typical,,1388120,8dc36f3c01471a15d922ae2023cb2c76efea21822762203c671cce41a6b157cc,8785b3baa29434a1811328cdfadd0e2a90b9242b,clean
router_top/router_top_fast.lib,router_top,liberty,fast,,1385909,0cff3ff33a80aca73c0e5569c063023cf60a5f9fa79bbe96bf6b13541a4e533e,8785b3baa29434a1811328cdfadd0e2a90b9242b,clean
router_top/router_top_clock.txt,router_top,clock_arrival,slow,,166,77b854941e81fe257c37b741f6e88f7294110c54fc00d1bda742d76195ed0d1d,8785b3baa29434a1811328cdfadd0e2a90b9242b,clean
router_top/router_top.v,router_top,netlist,,,23287760,faacac37a53101f6b088ba920f45a256e09222b64ff7017e2dd6cdf0e74cd235,8785b3baa29434a1811328cdfadd0e2a90b9242b,clean
router_top/router_top_slow.spef,router_top,spef,slow,,87967368,f5076d8f333cbc2ce04a19d77957703f7138b92356082fde72e1c3b98052fc0b,8785b3baa29434a1811328cdfadd0e2a90b9242b,clean
router_top/router_top_typical.spef,router_top,spef,typical,,87967368,f5076d8f333cbc2ce04a19d77957703f7138b92356082fde72e1c3b98052fc0b,8785b3baa29434a1811328cdfadd0e2a90b9242b,clean
router_top/router_top_fast.spef,router_top,spef,fast,,87967368,f5076d8f333cbc2ce04a19d77957703f7138b92356082fde72e1c3b98052fc0b,8785b3baa29434a1811328cdfadd0e2a90b9242b,clean
router_top/router_top_func.sdc,router_top,sdc,,func,834416,f0948e45a5a89983ae3d9ffd5c94eff69db1e5c18f3b84c506bcdb59ec6cbfc6,8785b3baa29434a1811328cdfadd0e2a90b9242b,clean
router_top/router_top_func_off.sdc,router_top,sdc,,func_off,666405,0436caab75c35127de4f15b81d7c277f92adcbb1401e017cfd2297cda570c6a3,8785b3baa29434a1811328cdfadd0e2a90b9242b,clean
router_top/router_top_shift.sdc,router_top,sdc,,shift,759928,d0b1b847d9dc60c4cbbe72b23c13e8aaffa6fa57461f6ee5f67a1a7850c35e79,8785b3baa29434a1811328cdfadd0e2a90b9242b,clean
router_top/router_top.upf,router_top,upf,,,3004,7c067d0b6efad0f87b124a374470f0dda0758236b28cbf7c90bc018acc962645,8785b3baa29434a1811328cdfadd0e2a90b9242b,clean
