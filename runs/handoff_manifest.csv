file,level,kind,corner,mode,bytes,sha256,commit,tree
hop_port_ns/hop_port_ns.gds,hop_port_ns,gds,,,34883862,ee63f05f5d448cb0da095a3f5b3745b5f3854f034564cf4cea40e986fbfae3d2,3c9bad3bd7f2de724fb95ddded13af01148c6472,clean
hop_port_ns/hop_port_ns.lef,hop_port_ns,lef,,,99259,832dba9e92ddd652c5b4051386a33cbe38f4ef3ac40a946677d9447d147f6c1e,3c9bad3bd7f2de724fb95ddded13af01148c6472,clean
hop_port_ns/hop_port_ns_slow.lib,hop_port_ns,liberty,slow,,513954,cb390a6174d78e4e3db1a3b3b2418d43eb38538e23b5a895093b71236b8ff9db,3c9bad3bd7f2de724fb95ddded13af01148c6472,clean
hop_port_ns/hop_port_ns_typical.lib,hop_port_ns,liberty,typical,,513477,d267ea9f9320a09f060eb2a2276bb11754d4aa539a53c8b739fa1ff9b97fca66,3c9bad3bd7f2de724fb95ddded13af01148c6472,clean
hop_port_ns/hop_port_ns_fast.lib,hop_port_ns,liberty,fast,,512761,3c1eabc65cbbd2123dbd21473f2c2e81cb87645414dc95674cca56a60857f242,3c9bad3bd7f2de724fb95ddded13af01148c6472,clean
hop_port_ns/hop_port_ns_clock.txt,hop_port_ns,clock_arrival,slow,,166,db6262f4d82126e65442d561a286a76bcb9d66dc14fd8d708525b8f3b0293315,3c9bad3bd7f2de724fb95ddded13af01148c6472,clean
hop_port_ns/hop_port_ns.v,hop_port_ns,netlist,,,9689072,03e5d5907e38599ffbb4d1b137b14da97cb33290199e0b763a458f8bd8d5747f,3c9bad3bd7f2de724fb95ddded13af01148c6472,clean
hop_port_ns/hop_port_ns_slow.spef,hop_port_ns,spef,slow,,33732031,49a670e21783c8aa328b657ba0c5e31fc5510400c28abe95d1bdc90f00ac93e9,3c9bad3bd7f2de724fb95ddded13af01148c6472,clean
hop_port_ns/hop_port_ns_typical.spef,hop_port_ns,spef,typical,,33732031,49a670e21783c8aa328b657ba0c5e31fc5510400c28abe95d1bdc90f00ac93e9,3c9bad3bd7f2de724fb95ddded13af01148c6472,clean
hop_port_ns/hop_port_ns_fast.spef,hop_port_ns,spef,fast,,33732031,49a670e21783c8aa328b657ba0c5e31fc5510400c28abe95d1bdc90f00ac93e9,3c9bad3bd7f2de724fb95ddded13af01148c6472,clean
hop_port_ns/hop_port_ns_func.sdc,hop_port_ns,sdc,,func,268878,983685e173f44bd2e4da5bdaa862a8ba6fbb2dfca90d7a0e7115dc2ac0498337,3c9bad3bd7f2de724fb95ddded13af01148c6472,clean
hop_port_ns/hop_port_ns_shift.sdc,hop_port_ns,sdc,,shift,245013,59ffc6a4f888b88e75e23a11d22cb29ee5e4b07e9c8ccd82dee2efefa777bf1f,3c9bad3bd7f2de724fb95ddded13af01148c6472,clean
hop_port_ns/hop_port_ns.upf,hop_port_ns,upf,,,643,ac123f5696cb11486fe15c712de50ebe2737837b735cb2ebcdf8065a75bcac63,3c9bad3bd7f2de724fb95ddded13af01148c6472,clean
hop_port_ew/hop_port_ew.gds,hop_port_ew,gds,,,33728498,ba56a858d2e5b01300e10ebdb8ea7bd8af56c93cf8d098442ea38c4fe0db40ed,3c9bad3bd7f2de724fb95ddded13af01148c6472,clean
hop_port_ew/hop_port_ew.lef,hop_port_ew,lef,,,101274,847f9a006bf6adb065bc3cc531e253808bb89878e31190b7c6ba4484d6dc8345,3c9bad3bd7f2de724fb95ddded13af01148c6472,clean
hop_port_ew/hop_port_ew_slow.lib,hop_port_ew,liberty,slow,,514048,710914669c42509c22061c3f5f12b182b50f28f654a4f3f84a753aab4862afee,3c9bad3bd7f2de724fb95ddded13af01148c6472,clean
hop_port_ew/hop_port_ew_typical.lib,hop_port_ew,liberty,typical,,513790,1c7a81bffceb05b9908d050b701c4eaa4ba2b4f7abf7e00129d5940eb65f43f8,3c9bad3bd7f2de724fb95ddded13af01148c6472,clean
hop_port_ew/hop_port_ew_fast.lib,hop_port_ew,liberty,fast,,513112,71ec7278da7e886f9e03e9d4b09dbc05cbd53abb376368f21e021b85e3513878,3c9bad3bd7f2de724fb95ddded13af01148c6472,clean
hop_port_ew/hop_port_ew_clock.txt,hop_port_ew,clock_arrival,slow,,166,e656206e30e8782c4f08442e2cc679ed25f8c48dca97c171cb18bb951d986dba,3c9bad3bd7f2de724fb95ddded13af01148c6472,clean
hop_port_ew/hop_port_ew.v,hop_port_ew,netlist,,,9778354,cac25c2607e90bc8fa54fffe4ab6a25df532e2d63ee30f054a02acbb2ca02dad,3c9bad3bd7f2de724fb95ddded13af01148c6472,clean
hop_port_ew/hop_port_ew_slow.spef,hop_port_ew,spef,slow,,32770770,744c64fc91080c830b9060c04d8e31d32d05ab465fb5b988a9aa9e9cc76ad9c5,3c9bad3bd7f2de724fb95ddded13af01148c6472,clean
hop_port_ew/hop_port_ew_typical.spef,hop_port_ew,spef,typical,,32770770,744c64fc91080c830b9060c04d8e31d32d05ab465fb5b988a9aa9e9cc76ad9c5,3c9bad3bd7f2de724fb95ddded13af01148c6472,clean
hop_port_ew/hop_port_ew_fast.spef,hop_port_ew,spef,fast,,32770770,744c64fc91080c830b9060c04d8e31d32d05ab465fb5b988a9aa9e9cc76ad9c5,3c9bad3bd7f2de724fb95ddded13af01148c6472,clean
hop_port_ew/hop_port_ew_func.sdc,hop_port_ew,sdc,,func,254190,b5fbd978be9fa79c685ffbdbad9562934851cd7a84f8496cde6e3c108e50ba46,3c9bad3bd7f2de724fb95ddded13af01148c6472,clean
hop_port_ew/hop_port_ew_shift.sdc,hop_port_ew,sdc,,shift,274389,662a547142cec59b2c95f7dc0743350f09befd76fdf7ba1d69a2bbf045e09e30,3c9bad3bd7f2de724fb95ddded13af01148c6472,clean
hop_port_ew/hop_port_ew.upf,hop_port_ew,upf,,,643,ac123f5696cb11486fe15c712de50ebe2737837b735cb2ebcdf8065a75bcac63,3c9bad3bd7f2de724fb95ddded13af01148c6472,clean
router_top/router_top.gds,router_top,gds,,,154567422,1417b849020fabfd45e16d7fc037f2c6cfcabc35384c55ebe32f72a67a9df0ef,3c9bad3bd7f2de724fb95ddded13af01148c6472,clean
router_top/router_top.lef,router_top,lef,,,390094,06f20c227fa1d67306b02ff95709d3132bef5e054cbc1d83dd62580b78f12f4e,3c9bad3bd7f2de724fb95ddded13af01148c6472,clean
router_top/router_top_slow.lib,router_top,liberty,slow,,1389773,3ca789f635057e34f40735d62bf574171f3961ac57388e8de3066db99518db85,3c9bad3bd7f2de724fb95ddded13af01148c6472,clean
router_top/router_top_typical.lib,router_top,liberty,typical,,1388125,bc57f9c97e0495c4fe6b3c4000fb5010dd672609c71b5eb680ff836e322f744a,3c9bad3bd7f2de724fb95ddded13af01148c6472,clean
router_top/router_top_fast.lib,router_top,liberty,fast,,1385913,ef1a2b42d6567723d878ac8dc16d27a5ee8474c7783c9e11936e11f8466c15aa,3c9bad3bd7f2de724fb95ddded13af01148c6472,clean
router_top/router_top_clock.txt,router_top,clock_arrival,slow,,166,afea19b7f6221b39de78c44c6c3693e2b53c9ee9cef73953e146aa6bf862a09d,3c9bad3bd7f2de724fb95ddded13af01148c6472,clean
router_top/router_top.v,router_top,netlist,,,23198702,97e275755ce82674ec740ad6ffe35ded5629210381b9f3a4a39190ce0c806736,3c9bad3bd7f2de724fb95ddded13af01148c6472,clean
router_top/router_top_slow.spef,router_top,spef,slow,,89430256,b72715715d0d3661dda6698194d70df461c458ce7d3e0be4d2562df768272196,3c9bad3bd7f2de724fb95ddded13af01148c6472,clean
router_top/router_top_typical.spef,router_top,spef,typical,,89430256,b72715715d0d3661dda6698194d70df461c458ce7d3e0be4d2562df768272196,3c9bad3bd7f2de724fb95ddded13af01148c6472,clean
router_top/router_top_fast.spef,router_top,spef,fast,,89430256,b72715715d0d3661dda6698194d70df461c458ce7d3e0be4d2562df768272196,3c9bad3bd7f2de724fb95ddded13af01148c6472,clean
router_top/router_top_func.sdc,router_top,sdc,,func,837390,ab9cb157b413e733ce9491958c77a9edd168071e4d6f8a0111b47b3da53a6ef8,3c9bad3bd7f2de724fb95ddded13af01148c6472,clean
router_top/router_top_func_off.sdc,router_top,sdc,,func_off,624341,351ad7bf16158f2b72906ef7df90d1a59b96ea079cdd812d966565c6e2774b3c,3c9bad3bd7f2de724fb95ddded13af01148c6472,clean
router_top/router_top_shift.sdc,router_top,sdc,,shift,709352,ea01e6c35c68eb48e8411d1ba7722589fa3e68d0b84c6511f81a59efdbb2b5b1,3c9bad3bd7f2de724fb95ddded13af01148c6472,clean
router_top/router_top.upf,router_top,upf,,,3004,7c067d0b6efad0f87b124a374470f0dda0758236b28cbf7c90bc018acc962645,3c9bad3bd7f2de724fb95ddded13af01148c6472,clean
