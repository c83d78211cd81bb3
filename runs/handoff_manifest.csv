file,level,kind,corner,mode,bytes,sha256,commit,tree
hop_port_ns/hop_port_ns.gds,hop_port_ns,gds,,,34883862,7547194aeeb59938eb25bebae140aac195ad4beb39a288492853ffe90ac10f0c,12f2f5a327bb46c34c9f0c4dcf85535343985d2e,dirty
hop_port_ns/hop_port_ns.lef,hop_port_ns,lef,,,99259,832dba9e92ddd652c5b4051386a33cbe38f4ef3ac40a946677d9447d147f6c1e,12f2f5a327bb46c34c9f0c4dcf85535343985d2e,dirty
hop_port_ns/hop_port_ns_slow.lib,hop_port_ns,liberty,slow,,513954,cb390a6174d78e4e3db1a3b3b2418d43eb38538e23b5a895093b71236b8ff9db,12f2f5a327bb46c34c9f0c4dcf85535343985d2e,dirty
hop_port_ns/hop_port_ns_typical.lib,hop_port_ns,liberty,typical,,513477,d267ea9f9320a09f060eb2a2276bb11754d4aa539a53c8b739fa1ff9b97fca66,12f2f5a327bb46c34c9f0c4dcf85535343985d2e,dirty
hop_port_ns/hop_port_ns_fast.lib,hop_port_ns,liberty,fast,,512761,3c1eabc65cbbd2123dbd21473f2c2e81cb87645414dc95674cca56a60857f242,12f2f5a327bb46c34c9f0c4dcf85535343985d2e,dirty
hop_port_ns/hop_port_ns_clock.txt,hop_port_ns,clock_arrival,slow,,166,db6262f4d82126e65442d561a286a76bcb9d66dc14fd8d708525b8f3b0293315,12f2f5a327bb46c34c9f0c4dcf85535343985d2e,dirty
hop_port_ns/hop_port_ns.v,hop_port_ns,netlist,,,9689072,03e5d5907e38599ffbb4d1b137b14da97cb33290199e0b763a458f8bd8d5747f,12f2f5a327bb46c34c9f0c4dcf85535343985d2e,dirty
hop_port_ns/hop_port_ns_slow.spef,hop_port_ns,spef,slow,,33732031,35c8d8d2be6de28622adcd3fbe08b6c05699f1a84f4d7f3d7bec157c259e801c,12f2f5a327bb46c34c9f0c4dcf85535343985d2e,dirty
hop_port_ns/hop_port_ns_typical.spef,hop_port_ns,spef,typical,,33732031,35c8d8d2be6de28622adcd3fbe08b6c05699f1a84f4d7f3d7bec157c259e801c,12f2f5a327bb46c34c9f0c4dcf85535343985d2e,dirty
hop_port_ns/hop_port_ns_fast.spef,hop_port_ns,spef,fast,,33732031,35c8d8d2be6de28622adcd3fbe08b6c05699f1a84f4d7f3d7bec157c259e801c,12f2f5a327bb46c34c9f0c4dcf85535343985d2e,dirty
hop_port_ns/hop_port_ns_func.sdc,hop_port_ns,sdc,,func,268878,983685e173f44bd2e4da5bdaa862a8ba6fbb2dfca90d7a0e7115dc2ac0498337,12f2f5a327bb46c34c9f0c4dcf85535343985d2e,dirty
hop_port_ns/hop_port_ns_shift.sdc,hop_port_ns,sdc,,shift,245013,59ffc6a4f888b88e75e23a11d22cb29ee5e4b07e9c8ccd82dee2efefa777bf1f,12f2f5a327bb46c34c9f0c4dcf85535343985d2e,dirty
hop_port_ns/hop_port_ns.upf,hop_port_ns,upf,,,643,ac123f5696cb11486fe15c712de50ebe2737837b735cb2ebcdf8065a75bcac63,12f2f5a327bb46c34c9f0c4dcf85535343985d2e,dirty
hop_port_ew/hop_port_ew.gds,hop_port_ew,gds,,,33776130,3305bf3f65dd0b28a483b0d54b55a0e8f2c949d19a8318a3edc786d589fa48a1,12f2f5a327bb46c34c9f0c4dcf85535343985d2e,dirty
hop_port_ew/hop_port_ew.lef,hop_port_ew,lef,,,101274,847f9a006bf6adb065bc3cc531e253808bb89878e31190b7c6ba4484d6dc8345,12f2f5a327bb46c34c9f0c4dcf85535343985d2e,dirty
hop_port_ew/hop_port_ew_slow.lib,hop_port_ew,liberty,slow,,514055,f3a695725e247a84aa5a740b3b365eaba3b463861f6dd88ab36ee5597e09a197,12f2f5a327bb46c34c9f0c4dcf85535343985d2e,dirty
hop_port_ew/hop_port_ew_typical.lib,hop_port_ew,liberty,typical,,513805,09ea0e39d57cebe56a7064c941805ea20b5060df61f20a731abd9c41dd00bbc9,12f2f5a327bb46c34c9f0c4dcf85535343985d2e,dirty
hop_port_ew/hop_port_ew_fast.lib,hop_port_ew,liberty,fast,,513118,cc9c12ec1e5f460ae2da7a739cf7bd449c49d98ca017e1eb06b0020a43ef426b,12f2f5a327bb46c34c9f0c4dcf85535343985d2e,dirty
hop_port_ew/hop_port_ew_clock.txt,hop_port_ew,clock_arrival,slow,,166,9289fb8cfe8daf8f7272246046e0ccac541f8147b3c5f82ea0b3e2f1019935fe,12f2f5a327bb46c34c9f0c4dcf85535343985d2e,dirty
hop_port_ew/hop_port_ew.v,hop_port_ew,netlist,,,9777732,c9b49b79ee5a9fc70905c47ada08fc71aa9d1468053dd5b18ceb009014d75623,12f2f5a327bb46c34c9f0c4dcf85535343985d2e,dirty
hop_port_ew/hop_port_ew_slow.spef,hop_port_ew,spef,slow,,32776322,acbdbadd367a181593072618b82bae30a42206e3ff01fc39fbae29fa0005f47f,12f2f5a327bb46c34c9f0c4dcf85535343985d2e,dirty
hop_port_ew/hop_port_ew_typical.spef,hop_port_ew,spef,typical,,32776322,acbdbadd367a181593072618b82bae30a42206e3ff01fc39fbae29fa0005f47f,12f2f5a327bb46c34c9f0c4dcf85535343985d2e,dirty
hop_port_ew/hop_port_ew_fast.spef,hop_port_ew,spef,fast,,32776322,acbdbadd367a181593072618b82bae30a42206e3ff01fc39fbae29fa0005f47f,12f2f5a327bb46c34c9f0c4dcf85535343985d2e,dirty
hop_port_ew/hop_port_ew_func.sdc,hop_port_ew,sdc,,func,268878,4acba6bf14cb3a7be613e1b06b3b4390746386291ad5015aad40fb152eb00a12,12f2f5a327bb46c34c9f0c4dcf85535343985d2e,dirty
hop_port_ew/hop_port_ew_shift.sdc,hop_port_ew,sdc,,shift,274389,8267ec9ee4d45e349d4cf180a33e84b13af54444f9e12e766681d7105df8d947,12f2f5a327bb46c34c9f0c4dcf85535343985d2e,dirty
hop_port_ew/hop_port_ew.upf,hop_port_ew,upf,,,643,ac123f5696cb11486fe15c712de50ebe2737837b735cb2ebcdf8065a75bcac63,12f2f5a327bb46c34c9f0c4dcf85535343985d2e,dirty
router_top/router_top.gds,router_top,gds,,,154484556,f4b1cd525bd81b6457a7bc18e33b4173baf8ecfcde72fbded14c614f2e6ef92c,12f2f5a327bb46c34c9f0c4dcf85535343985d2e,dirty
router_top/router_top.lef,router_top,lef,,,390094,06f20c227fa1d67306b02ff95709d3132bef5e054cbc1d83dd62580b78f12f4e,12f2f5a327bb46c34c9f0c4dcf85535343985d2e,dirty
router_top/router_top_slow.lib,router_top,liberty,slow,,1389917,cb80c3d8e29706d2ad2e028b6f48c1b7760ae092bc9d22c1f5ffe5f2498d1bed,12f2f5a327bb46c34c9f0c4dcf85535343985d2e,dirty
router_top/router_top_typical.lib,router_top,liberty,typical,,1388118,673d281f7dadd673991b26162deede2996b5f5d1486e7034c609f101917f92ec,12f2f5a327bb46c34c9f0c4dcf85535343985d2e,dirty
router_top/router_top_fast.lib,router_top,liberty,fast,,1385883,28dface177347c47d25be3d7af53c908a8375955d26406e8cdb3e21c0e3ffc7e,12f2f5a327bb46c34c9f0c4dcf85535343985d2e,dirty
router_top/router_top_clock.txt,router_top,clock_arrival,slow,,166,f62042502510c65e53e88f5ff1f09d0c139058ed9474df42044e17fd71eb769c,12f2f5a327bb46c34c9f0c4dcf85535343985d2e,dirty
router_top/router_top.v,router_top,netlist,,,23194240,40802a1744115717bedcbfd372da7c49fdc64c0c64ea82c38982e7b8cc2ac81a,12f2f5a327bb46c34c9f0c4dcf85535343985d2e,dirty
router_top/router_top_slow.spef,router_top,spef,slow,,89182872,6aeb70d173515c7e3117d775fb6ca6197fe526d6584e1acc79f3b24a03d25e69,12f2f5a327bb46c34c9f0c4dcf85535343985d2e,dirty
router_top/router_top_typical.spef,router_top,spef,typical,,89182872,6aeb70d173515c7e3117d775fb6ca6197fe526d6584e1acc79f3b24a03d25e69,12f2f5a327bb46c34c9f0c4dcf85535343985d2e,dirty
router_top/router_top_fast.spef,router_top,spef,fast,,89182872,6aeb70d173515c7e3117d775fb6ca6197fe526d6584e1acc79f3b24a03d25e69,12f2f5a327bb46c34c9f0c4dcf85535343985d2e,dirty
router_top/router_top_func.sdc,router_top,sdc,,func,771416,6f4f4ce9c3bc6ea184ccb5b67b824be816961e571d8071c566660415e91ac030,12f2f5a327bb46c34c9f0c4dcf85535343985d2e,dirty
router_top/router_top_func_off.sdc,router_top,sdc,,func_off,731855,e659ba50c3f4fdf18db20f9ded197d429c0bac96b5d3e01601126c6a318eeddb,12f2f5a327bb46c34c9f0c4dcf85535343985d2e,dirty
router_top/router_top_shift.sdc,router_top,sdc,,shift,838678,7948941904ac239078fe0bfc03b414e9313bf592741044b70bdc3a8204853d88,12f2f5a327bb46c34c9f0c4dcf85535343985d2e,dirty
router_top/router_top.upf,router_top,upf,,,3004,7c067d0b6efad0f87b124a374470f0dda0758236b28cbf7c90bc018acc962645,12f2f5a327bb46c34c9f0c4dcf85535343985d2e,dirty
