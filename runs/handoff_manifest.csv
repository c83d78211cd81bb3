file,level,kind,corner,mode,bytes,sha256,commit,tree
hop_port_ns/hop_port_ns.gds,hop_port_ns,gds,,,34296108,3794b4755436e0393dd2acd8536b9e78f435f42116e341625d2e329923409386,ae362a403f54f8eb1c67607d69b978e03f45bf0b,clean
hop_port_ns/hop_port_ns.lef,hop_port_ns,lef,,,99259,832dba9e92ddd652c5b4051386a33cbe38f4ef3ac40a946677d9447d147f6c1e,ae362a403f54f8eb1c67607d69b978e03f45bf0b,clean
hop_port_ns/hop_port_ns_slow.lib,hop_port_ns,liberty,slow,,514690,b46ae1b2b904f8980e035bdf4925afc72b72aa6a3ac6f62bd385560cc6afc24e,ae362a403f54f8eb1c67607d69b978e03f45bf0b,clean
hop_port_ns/hop_port_ns_typical.lib,hop_port_ns,liberty,typical,,514344,b91bc6ec281556e75548eb1d3832e518ef29b7dac8dd01e955291977035e3763,ae362a403f54f8eb1c67607d69b978e03f45bf0b,clean
hop_port_ns/hop_port_ns_fast.lib,hop_port_ns,liberty,fast,,513507,7fadc50c2e062351105f1239744b8fc924f72d010bfba976607b20ffdc000884,ae362a403f54f8eb1c67607d69b978e03f45bf0b,clean
hop_port_ns/hop_port_ns_clock.txt,hop_port_ns,clock_arrival,slow,,166,a4538676eee02f187560efcdbfaa069ab67985efa69db691aa455de24d94b50b,ae362a403f54f8eb1c67607d69b978e03f45bf0b,clean
hop_port_ns/hop_port_ns.v,hop_port_ns,netlist,,,9642115,75b70849e189bf18e6570e604f9182450a705965668038777ad1aa64a729be5f,ae362a403f54f8eb1c67607d69b978e03f45bf0b,clean
hop_port_ns/hop_port_ns_slow.spef,hop_port_ns,spef,slow,,33040222,a5494e870276f47ebf861c213206727ef346e4b2eaf3b8ac588d082f79664c94,ae362a403f54f8eb1c67607d69b978e03f45bf0b,clean
hop_port_ns/hop_port_ns_typical.spef,hop_port_ns,spef,typical,,33040222,a5494e870276f47ebf861c213206727ef346e4b2eaf3b8ac588d082f79664c94,ae362a403f54f8eb1c67607d69b978e03f45bf0b,clean
hop_port_ns/hop_port_ns_fast.spef,hop_port_ns,spef,fast,,33040222,a5494e870276f47ebf861c213206727ef346e4b2eaf3b8ac588d082f79664c94,ae362a403f54f8eb1c67607d69b978e03f45bf0b,clean
hop_port_ns/hop_port_ns_func.sdc,hop_port_ns,sdc,,func,268874,06c27e5381f980b2b793195d1807f7e22845a14b89ebc6197e172beb0e462e4b,ae362a403f54f8eb1c67607d69b978e03f45bf0b,clean
hop_port_ns/hop_port_ns_shift.sdc,hop_port_ns,sdc,,shift,249905,d8d6fdb5511eb053df10fe21be659f562eabbd9a5338cce1530bc6c802fc21b8,ae362a403f54f8eb1c67607d69b978e03f45bf0b,clean
hop_port_ns/hop_port_ns.upf,hop_port_ns,upf,,,643,ac123f5696cb11486fe15c712de50ebe2737837b735cb2ebcdf8065a75bcac63,ae362a403f54f8eb1c67607d69b978e03f45bf0b,clean
hop_port_ew/hop_port_ew.gds,hop_port_ew,gds,,,34220670,e63ce9a4fabf942e7ebb579ace5067b337b061542beed21a6eaddf81970bf5a0,ae362a403f54f8eb1c67607d69b978e03f45bf0b,clean
hop_port_ew/hop_port_ew.lef,hop_port_ew,lef,,,101274,847f9a006bf6adb065bc3cc531e253808bb89878e31190b7c6ba4484d6dc8345,ae362a403f54f8eb1c67607d69b978e03f45bf0b,clean
hop_port_ew/hop_port_ew_slow.lib,hop_port_ew,liberty,slow,,514964,156e65bd2c1a50fd5d9f8e38f317e181ec9622017f247a58f1283bbf4fa72ea7,ae362a403f54f8eb1c67607d69b978e03f45bf0b,clean
hop_port_ew/hop_port_ew_typical.lib,hop_port_ew,liberty,typical,,514667,adb7baab387b354d78163690266c3b56cf5faea0feff595cb55af299d6216a09,ae362a403f54f8eb1c67607d69b978e03f45bf0b,clean
hop_port_ew/hop_port_ew_fast.lib,hop_port_ew,liberty,fast,,513974,24436457307f7229f47ec658f92c1f290a587499683dbd85a09933f05d8cb73c,ae362a403f54f8eb1c67607d69b978e03f45bf0b,clean
hop_port_ew/hop_port_ew_clock.txt,hop_port_ew,clock_arrival,slow,,166,91bd4d798b8c5159c75a8b9e6ed5af89d43a6ce9dee55bad05ac1adf14e06f07,ae362a403f54f8eb1c67607d69b978e03f45bf0b,clean
hop_port_ew/hop_port_ew.v,hop_port_ew,netlist,,,9657039,644bba30b70051d71c8e808e81dede312d16e463265b508b873f38dab2df7609,ae362a403f54f8eb1c67607d69b978e03f45bf0b,clean
hop_port_ew/hop_port_ew_slow.spef,hop_port_ew,spef,slow,,34163743,06fbb7f983361d1fe110632b7a93ebca3fafe2ed19e2d689486a39be0d5a61c5,ae362a403f54f8eb1c67607d69b978e03f45bf0b,clean
hop_port_ew/hop_port_ew_typical.spef,hop_port_ew,spef,typical,,34163743,06fbb7f983361d1fe110632b7a93ebca3fafe2ed19e2d689486a39be0d5a61c5,ae362a403f54f8eb1c67607d69b978e03f45bf0b,clean
hop_port_ew/hop_port_ew_fast.spef,hop_port_ew,spef,fast,,34163743,06fbb7f983361d1fe110632b7a93ebca3fafe2ed19e2d689486a39be0d5a61c5,ae362a403f54f8eb1c67607d69b978e03f45bf0b,clean
hop_port_ew/hop_port_ew_func.sdc,hop_port_ew,sdc,,func,268874,7882f4cf6dc8750ff52ed5365743b3f02e9b8dd96b1f612db39b948f5602a7e2,ae362a403f54f8eb1c67607d69b978e03f45bf0b,clean
hop_port_ew/hop_port_ew_shift.sdc,hop_port_ew,sdc,,shift,246233,8fba699e5c7d527fc315a03f47d285965b11553ec0776b4ccc7383759af47c59,ae362a403f54f8eb1c67607d69b978e03f45bf0b,clean
hop_port_ew/hop_port_ew.upf,hop_port_ew,upf,,,643,ac123f5696cb11486fe15c712de50ebe2737837b735cb2ebcdf8065a75bcac63,ae362a403f54f8eb1c67607d69b978e03f45bf0b,clean
router_top/router_top.gds,router_top,gds,,,153495170,4f39bde111c002f72f97028918af328452f0ccbf4baeb88c04ac80cb34a29ef7,ae362a403f54f8eb1c67607d69b978e03f45bf0b,clean
router_top/router_top.lef,router_top,lef,,,390094,06f20c227fa1d67306b02ff95709d3132bef5e054cbc1d83dd62580b78f12f4e,ae362a403f54f8eb1c67607d69b978e03f45bf0b,clean
router_top/router_top_slow.lib,router_top,liberty,slow,,1390235,47990db6741a460b85aa4979a75883f7f7373ee3c86d05f5f6ec641860503114,ae362a403f54f8eb1c67607d69b978e03f45bf0b,clean
router_top/router_top_typical.lib,router_top,liberty,typical,,1388110,85b71a32e058c365696986d32a5a201417d5224f0dbe3ce8625ce97e03c0ec84,ae362a403f54f8eb1c67607d69b978e03f45bf0b,clean
router_top/router_top_fast.lib,router_top,liberty,fast,,1385883,0a68d664dd4e3564e242ce2e98bd630045d11531461d960cf4df0d8b9a904628,ae362a403f54f8eb1c67607d69b978e03f45bf0b,clean
router_top/router_top_clock.txt,router_top,clock_arrival,slow,,166,9e75fdbdeee91ffbc624faf66baf778a350275608a31b69f6b171447e879bf28,ae362a403f54f8eb1c67607d69b978e03f45bf0b,clean
router_top/router_top.v,router_top,netlist,,,23283264,7090a3ca36e1293051896310487684dd611744e4be3a950778b899a9dafc4da2,ae362a403f54f8eb1c67607d69b978e03f45bf0b,clean
router_top/router_top_slow.spef,router_top,spef,slow,,87904472,c1f5975a04406e48a31a64412f2134638ba9daa999fcc6d8725c443e8fb7331d,ae362a403f54f8eb1c67607d69b978e03f45bf0b,clean
router_top/router_top_typical.spef,router_top,spef,typical,,87904472,c1f5975a04406e48a31a64412f2134638ba9daa999fcc6d8725c443e8fb7331d,ae362a403f54f8eb1c67607d69b978e03f45bf0b,clean
router_top/router_top_fast.spef,router_top,spef,fast,,87904472,c1f5975a04406e48a31a64412f2134638ba9daa999fcc6d8725c443e8fb7331d,ae362a403f54f8eb1c67607d69b978e03f45bf0b,clean
router_top/router_top_func.sdc,router_top,sdc,,func,809216,8937c33055696c430c9021fed0165c01f313b80be2747e6b22a5cd6e1dd09d28,ae362a403f54f8eb1c67607d69b978e03f45bf0b,clean
router_top/router_top_func_off.sdc,router_top,sdc,,func_off,731855,bf7c7d204d869084074d529ca8d44d350df06def0231dfc6523c21af1e5f0cc2,ae362a403f54f8eb1c67607d69b978e03f45bf0b,clean
router_top/router_top_shift.sdc,router_top,sdc,,shift,838678,474f4e9482a94e9f94d2f5b8bbe0d4a6fe30fa4b96e5329e16a288a99e6a646c,ae362a403f54f8eb1c67607d69b978e03f45bf0b,clean
router_top/router_top.upf,router_top,upf,,,3004,7c067d0b6efad0f87b124a374470f0dda0758236b28cbf7c90bc018acc962645,ae362a403f54f8eb1c67607d69b978e03f45bf0b,clean
