# ============================================================================
# tme_entry_eco.frozen.toml
# Frozen layout of the entry ECO, written by eco/eco_frozen.py
# ============================================================================
# Generated from build/eco/tme_entry/reports/eco_changes.rpt by
# 'make eco-frozen'. Do not edit: a new ECO layout needs a new table.

[frozen]
start  = "build/tme_entry/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "functional ECO of the compaction unit on the released entry layout (specification, scan redirect on release): the flops of the new registers scan_reach and scan_used join existing clock leaves; the removed cells are the old next-state logic of the changed registers, left without loads and swept; the moved cells were resized by the ECO's timing repair and legalized in place with every other cell locked"
except = [
  "u_compact.scan_reach*",
  "u_compact.scan_used*",
  "_17728_",
  "_17795_",
  "_18013_",
  "_18014_",
  "_18130_",
  "_18132_",
  "_18875_",
  "_19420_",
  "_19427_",
  "_19521_",
  "_19533_",
  "_19535_",
  "_21468_",
  "_22060_",
  "_22654_",
  "_22655_",
  "_22656_",
  "_22658_",
  "_22659_",
  "_22697_",
  "_22698_",
  "_22740_",
  "_22765_",
  "_22785_",
  "_22811_",
  "_22812_",
  "_22813_",
  "_22814_",
  "_22815_",
  "_22816_",
  "_22821_",
  "_22822_",
  "_22824_",
  "_22825_",
  "_22827_",
  "_22828_",
  "_22830_",
  "_22831_",
  "_22832_",
  "_22833_",
  "_22834_",
  "_22862_",
  "_22863_",
  "_22864_",
  "_22868_",
  "_22870_",
  "_22871_",
  "_22872_",
  "_22873_",
  "_22874_",
  "_22882_",
  "_22885_",
  "_22886_",
  "_22887_",
  "_22888_",
  "_22889_",
  "_22891_",
  "_22892_",
  "_22893_",
  "_22894_",
  "_22897_",
  "_22899_",
  "_22900_",
  "_22901_",
  "_22967_",
  "_23076_",
  "_23077_",
  "_23078_",
  "_23079_",
  "_23080_",
  "_23081_",
  "_23085_",
  "_23086_",
  "_23087_",
  "_23088_",
  "_23089_",
  "_23090_",
  "_23091_",
  "_23094_",
  "_23095_",
  "_23098_",
  "_23099_",
  "_23102_",
  "_23103_",
  "_23106_",
  "_23107_",
  "_23110_",
  "_23111_",
  "_23112_",
  "_23114_",
  "_23115_",
  "_23117_",
  "_23118_",
  "_23120_",
  "_23121_",
  "_23123_",
  "_23126_",
  "_23164_",
  "_23175_",
  "_23182_",
  "_23282_",
  "_23283_",
  "_23377_",
  "_23378_",
  "_23473_",
  "_23474_",
  "_23567_",
  "_23568_",
  "_23569_",
  "_23662_",
  "_23663_",
  "_23664_",
  "_23757_",
  "_23758_",
  "_23759_",
  "_23803_",
  "_23854_",
  "_23855_",
  "_23856_",
  "_23951_",
  "_23974_",
  "_24044_",
  "_24047_",
  "_24048_",
  "_24049_",
  "_24145_",
  "_24187_",
  "_24241_",
  "_24242_",
  "_24338_",
  "_24339_",
  "_24340_",
  "_24435_",
  "_24528_",
  "_24529_",
  "_24530_",
  "_24531_",
  "_24624_",
  "_24625_",
  "_24626_",
  "_24627_",
  "_24628_",
  "_24629_",
  "_24630_",
  "_24631_",
  "_24632_",
  "_24633_",
  "_24634_",
  "_24635_",
  "_25119_",
  "_25121_",
  "_25122_",
  "_25125_",
  "_25130_",
  "_25131_",
  "_25135_",
  "_25137_",
  "_25138_",
  "_25139_",
  "_25145_",
  "_25147_",
  "_25149_",
  "_25151_",
  "_25152_",
  "_25601_",
  "_25613_",
  "_25614_",
  "_25615_",
  "_25616_",
  "_25617_",
  "_25618_",
  "_25621_",
  "_25622_",
  "_25623_",
  "_25624_",
  "_25625_",
  "_25626_",
  "_25627_",
  "_25628_",
  "_25629_",
  "_25640_",
  "_25641_",
  "_25642_",
  "_25643_",
  "_25644_",
  "_25645_",
  "_25646_",
  "_25648_",
  "_25649_",
  "_25650_",
  "_25651_",
  "_25652_",
  "_25653_",
  "_25655_",
  "_25656_",
  "_25657_",
  "_25658_",
  "_25660_",
  "_25898_",
  "_25927_",
  "_25928_",
  "_25929_",
  "_25930_",
  "_25931_",
  "_25935_",
  "_25936_",
  "_25937_",
  "_25938_",
  "_25941_",
  "_25942_",
  "_25944_",
  "_25946_",
  "_25947_",
  "_25949_",
  "_25950_",
  "_25951_",
  "_25952_",
  "_25954_",
  "_25955_",
  "_25956_",
  "_25957_",
  "_25958_",
  "_25959_",
  "_25960_",
  "_25961_",
  "_25962_",
  "_28003_",
  "_28016_",
  "_28117_",
  "_28122_",
  "_28132_",
  "_28147_",
  "_28163_",
  "_28168_",
  "_28169_",
  "_28170_",
  "_28171_",
  "_28172_",
  "_28173_",
  "_28174_",
  "_28175_",
  "_28176_",
  "_28177_",
  "_28178_",
  "_28179_",
  "_28180_",
  "_28181_",
  "_28184_",
  "_28185_",
  "_28186_",
  "_28187_",
  "_28188_",
  "_28189_",
  "_28190_",
  "_28192_",
  "_28195_",
  "_28196_",
  "_28197_",
  "_28199_",
  "_28200_",
  "_28201_",
  "_28202_",
  "_28203_",
  "_28208_",
  "_28209_",
  "_28210_",
  "_28211_",
  "_28212_",
  "_28213_",
  "_28214_",
  "_28215_",
  "_28216_",
  "_28217_",
  "_28218_",
  "_28219_",
  "_28693_",
  "_28755_",
  "_28756_",
  "_28757_",
  "_28758_",
  "_28759_",
  "_28760_",
  "_28762_",
  "_28763_",
  "_28764_",
  "_28765_",
  "_28766_",
  "_28767_",
  "_28768_",
  "_28769_",
  "_28770_",
  "_28771_",
  "_28772_",
  "_28773_",
  "_28774_",
  "_28777_",
  "_28778_",
  "_28779_",
  "_28780_",
  "_28781_",
  "_28782_",
  "_28783_",
  "_28784_",
  "_28785_",
  "_28786_",
  "_28853_",
  "_28854_",
  "_28855_",
  "_28856_",
  "_28857_",
  "_28858_",
  "_28859_",
  "_28860_",
  "_28861_",
  "_28862_",
  "_28863_",
  "_28864_",
  "_28865_",
  "_28866_",
  "_28867_",
  "_28868_",
  "_28869_",
  "_28870_",
  "_28871_",
  "_28872_",
  "_28873_",
  "_28874_",
  "_28875_",
  "_28876_",
  "_28877_",
  "_28878_",
  "_28880_",
  "_28881_",
  "_28882_",
  "_28883_",
  "_28887_",
  "_28888_",
  "_28889_",
  "_28890_",
  "_28891_",
  "_28899_",
  "_28900_",
  "_28901_",
  "_29670_",
  "_29671_",
  "_29672_",
  "_29728_",
  "_29729_",
  "_29730_",
  "_29731_",
  "_29787_",
  "_29788_",
  "_29789_",
  "_29790_",
  "_29799_",
  "_29929_",
  "_29930_",
  "_29933_",
  "_29934_",
  "_29935_",
  "_29936_",
  "_29937_",
  "_29938_",
  "_29939_",
  "_29940_",
  "_29941_",
  "_29944_",
  "_29971_",
  "_29979_",
  "_29980_",
  "_29981_",
  "_29982_",
  "_29983_",
  "_32040_",
  "_32041_",
  "_32042_",
  "_32043_",
  "_32121_",
  "_32122_",
  "_32126_",
  "_32127_",
  "_32129_",
  "_32130_",
  "_32131_",
  "_32132_",
  "_32134_",
  "_32135_",
  "_32136_",
  "_32137_",
  "_32142_",
  "_32143_",
  "_32154_",
  "_32155_",
  "_32156_",
  "_32158_",
  "_32159_",
  "_32160_",
  "_32169_",
  "_32170_",
  "_32172_",
  "clone6492",
  "place3936",
  "place3964",
  "place3966",
  "place3967",
  "place3982",
  "place4027",
  "place4028",
  "place4029",
  "place4030",
  "place4031",
  "place4032",
  "place4033",
  "place4034",
  "place4035",
  "place4040",
  "place4087",
  "place4088",
  "place4089",
  "place4090",
  "place4115",
  "place4130",
  "place4133",
  "place4159",
  "place4174",
  "place4177",
  "place4178",
  "place4179",
  "place4180",
  "place4181",
  "place4212",
  "place4214",
  "place4215",
  "place4216",
  "place4218",
  "place4219",
  "place4220",
  "place4244",
  "place4245",
  "place4248",
  "place4249",
  "place4250",
  "place4252",
  "place4402",
  "place4405",
  "place4413",
  "place4425",
  "place4481",
  "place4484",
  "place4515",
  "place4518",
  "place4528",
  "place4556",
  "place4560",
  "place4562",
  "place4572",
  "place4577",
  "place4581",
  "place4583",
  "place4610",
  "place4750",
  "place4778",
  "place4822",
  "place4826",
  "place4827",
  "place4828",
  "place4831",
  "place4832",
  "place4923",
  "place4954",
  "place4955",
  "place4965",
  "place5689",
  "place5693",
  "place5738",
  "place5742",
  "place5805",
  "place5819",
  "place5822",
  "place5840",
  "place5858",
  "place5944",
  "place5953",
  "place5955",
  "place5964",
  "place5967",
  "place5976",
  "place5977",
  "place5980",
  "place6029",
  "place6035",
  "place6037",
  "place6039",
  "place6050",
  "place6062",
  "place6066",
  "place6072",
  "place6073",
  "rebuffer6475",
  "rebuffer6476",
  "rebuffer6488",
  "rebuffer6495",
  "rebuffer6496",
  "rebuffer6500",
  "rebuffer8224",
  "split",
]
