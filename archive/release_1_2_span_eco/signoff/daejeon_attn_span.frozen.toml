# Written by flow/daejeon_attn_span/eco_plan.py from the ECO's plan; make span-plan checks it
[frozen]
start = "build/daejeon_attn/eco/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_072162_",
  "_072163_",
  "_072164_",
  "_072165_",
  "_072166_",
  "_072167_",
  "_072168_",
  "_072169_",
  "_072170_",
  "_072171_",
  "_072172_",
  "_072173_",
  "_072174_",
  "_072175_",
  "_072176_",
  "_072177_",
  "_072178_",
  "_072179_",
  "_072180_",
  "_072181_",
  "_072272_",
  "_072273_",
  "_072274_",
  "_072275_",
  "_072276_",
  "_072277_",
  "_072278_",
  "_072279_",
  "_072280_",
  "_072281_",
  "_072282_",
  "_072283_",
  "_072945_",
  "_072946_",
  "_072947_",
  "_076286_",
  "_081733_",
  "_085485_",
  "_086137_",
  "_086138_",
  "_086139_",
  "_086140_",
  "_086141_",
  "_086142_",
  "_086143_",
  "_086144_",
  "_086145_",
  "_086146_",
  "_086147_",
  "_086148_",
  "_086149_",
  "_086295_",
  "_086296_",
  "_086297_",
  "_086298_",
  "_086299_",
  "_086300_",
  "_086301_",
  "_086302_",
  "_086303_",
  "_086304_",
  "_086305_",
  "_086306_",
  "_086313_",
  "_086314_",
  "_086315_",
  "_086316_",
  "_086317_",
  "_086318_",
  "_088040_",
  "_088041_",
  "_088042_",
  "_088043_",
  "_088442_",
  "_089472_",
  "_090472_",
  "_090476_",
  "_090477_",
  "_090478_",
  "_090511_",
  "_090512_",
  "_090513_",
  "_090514_",
  "_090574_",
  "_090575_",
  "_090913_",
  "_090914_",
  "_090916_",
  "_090917_",
  "_090918_",
  "_090919_",
  "_090920_",
  "_090921_",
  "_090940_",
  "_090943_",
  "_090944_",
  "_090945_",
  "_090946_",
  "_090947_",
  "_090948_",
  "_090949_",
  "_090950_",
  "_090951_",
  "_090952_",
  "_090953_",
  "_090954_",
  "_090955_",
  "_090956_",
  "_090957_",
  "_090958_",
  "_090959_",
  "_090960_",
  "_090963_",
  "_090964_",
  "_090968_",
  "_090969_",
  "_090970_",
  "_090971_",
  "_090972_",
  "_090973_",
  "_090974_",
  "_090975_",
  "_090976_",
  "_090977_",
  "_090978_",
  "_090979_",
  "_090980_",
  "_090981_",
  "_090982_",
  "_090983_",
  "_090984_",
  "_090985_",
  "_090986_",
  "_090987_",
  "_090988_",
  "_090989_",
  "_090990_",
  "_090991_",
  "_090992_",
  "_090993_",
  "_090994_",
  "_090995_",
  "_090996_",
  "_090997_",
  "_090998_",
  "_090999_",
  "_091000_",
  "_091001_",
  "_091002_",
  "_091003_",
  "_091004_",
  "_091005_",
  "_091006_",
  "_091007_",
  "_091008_",
  "_091009_",
  "_091010_",
  "_091011_",
  "_091012_",
  "_091013_",
  "_091014_",
  "_091015_",
  "_091016_",
  "_091017_",
  "_091018_",
  "_091019_",
  "_091020_",
  "_091021_",
  "_091022_",
  "_091023_",
  "_091024_",
  "_091025_",
  "_091026_",
  "_091027_",
  "_091028_",
  "_091029_",
  "_091030_",
  "_091031_",
  "_091032_",
  "_091033_",
  "_091034_",
  "_091036_",
  "_091037_",
  "_091038_",
  "_091039_",
  "_091040_",
  "_091041_",
  "_091042_",
  "_091043_",
  "_091044_",
  "_091045_",
  "_091046_",
  "_091047_",
  "_091048_",
  "_091049_",
  "_091050_",
  "_091051_",
  "_091052_",
  "_091053_",
  "_091054_",
  "_091055_",
  "_091056_",
  "_091057_",
  "_091058_",
  "_091059_",
  "_091060_",
  "_091061_",
  "_091062_",
  "_091063_",
  "_091064_",
  "_091065_",
  "_091066_",
  "_091067_",
  "_091068_",
  "_091069_",
  "_091070_",
  "_091071_",
  "_091072_",
  "_091073_",
  "_091074_",
  "_091075_",
  "_091076_",
  "_091077_",
  "_091078_",
  "_091079_",
  "_091080_",
  "_091081_",
  "_091082_",
  "_091083_",
  "_091084_",
  "_091085_",
  "_091086_",
  "_091087_",
  "_091088_",
  "_091089_",
  "_091090_",
  "_091091_",
  "_091092_",
  "_091093_",
  "_091094_",
  "_091095_",
  "_091096_",
  "_091097_",
  "_091098_",
  "_091099_",
  "_091100_",
  "_091101_",
  "_091102_",
  "_091103_",
  "_091168_",
  "_091169_",
  "_091170_",
  "_091599_",
  "_091600_",
  "_091818_",
  "_091823_",
  "_091824_",
  "_091825_",
  "_091826_",
  "_091827_",
  "_091828_",
  "_091829_",
  "_091830_",
  "_091831_",
  "_091832_",
  "_091833_",
  "_091834_",
  "_091835_",
  "_091836_",
  "_091897_",
  "_091898_",
  "_091899_",
  "_091900_",
  "_091901_",
  "_091902_",
  "_091903_",
  "_091904_",
  "_091905_",
  "_091906_",
  "_091907_",
  "_091908_",
  "_091909_",
  "_091910_",
  "_091911_",
  "_091912_",
  "_091913_",
  "_091914_",
  "_091915_",
  "_091916_",
  "_091917_",
  "_091918_",
  "_091919_",
  "_091920_",
  "_091921_",
  "_091922_",
  "_091923_",
  "_091924_",
  "_091925_",
  "_091926_",
  "_091927_",
  "_091928_",
  "_091929_",
  "_091930_",
  "_091931_",
  "_091932_",
  "_091933_",
  "_091934_",
  "_091935_",
  "_091936_",
  "_091937_",
  "_091938_",
  "_091939_",
  "_091940_",
  "_091941_",
  "_091962_",
  "_091963_",
  "_091964_",
  "_091965_",
  "_091966_",
  "_091967_",
  "_091968_",
  "_091969_",
  "_091970_",
  "_091971_",
  "_091978_",
  "_091979_",
  "_091980_",
  "_091981_",
  "_091982_",
  "_091983_",
  "_091984_",
  "_091985_",
  "_091986_",
  "_091987_",
  "_091988_",
  "_091989_",
  "_091990_",
  "_091991_",
  "_091992_",
  "_091993_",
  "_091994_",
  "_091995_",
  "_091996_",
  "_091997_",
  "_091998_",
  "_091999_",
  "_092000_",
  "_092001_",
  "_092002_",
  "_092003_",
  "_092004_",
  "_092005_",
  "_092006_",
  "_092007_",
  "_092008_",
  "_092009_",
  "_092010_",
  "_093843_",
  "_096217_",
  "_096218_",
  "_096219_",
  "_096220_",
  "_096257_",
  "_096258_",
  "_099123_",
  "_099124_",
  "_099125_",
  "_099126_",
  "_099127_",
  "_099128_",
  "_099129_",
  "_099130_",
  "_099131_",
  "_099132_",
  "_099133_",
  "_099134_",
  "_099135_",
  "_099136_",
  "_099137_",
  "_099138_",
  "_099139_",
  "_099140_",
  "_099141_",
  "_099142_",
  "_099143_",
  "_099144_",
  "_099145_",
  "_099146_",
  "_099147_",
  "_099148_",
  "_099149_",
  "_099150_",
  "_099151_",
  "_099152_",
  "_099153_",
  "_099154_",
  "_099155_",
  "_099156_",
  "_099157_",
  "_099158_",
  "_099159_",
  "_099160_",
  "_099161_",
  "_099162_",
  "_099163_",
  "_099164_",
  "_099165_",
  "_099166_",
  "_099167_",
  "_099168_",
  "_099169_",
  "_099170_",
  "_099171_",
  "_099172_",
  "_099173_",
  "_099174_",
  "_099175_",
  "_099176_",
  "_099177_",
  "_099178_",
  "_099179_",
  "_099180_",
  "_099181_",
  "_099182_",
  "_099183_",
  "_099184_",
  "_099185_",
  "_099186_",
  "_099187_",
  "_099188_",
  "_099189_",
  "_099190_",
  "_099191_",
  "_099192_",
  "_099193_",
  "_099194_",
  "_099195_",
  "_099196_",
  "_099197_",
  "_099198_",
  "_099199_",
  "_099200_",
  "_099201_",
  "_099202_",
  "_099203_",
  "_099204_",
  "_099205_",
  "_099206_",
  "_099207_",
  "_099208_",
  "_099209_",
  "_099210_",
  "_099211_",
  "_099212_",
  "_099213_",
  "_099214_",
  "_099215_",
  "_099216_",
  "_099217_",
  "_099218_",
  "_099219_",
  "_099220_",
  "_099221_",
  "_099222_",
  "_099223_",
  "_099224_",
  "_099225_",
  "_099226_",
  "_099227_",
  "_099228_",
  "_099229_",
  "_099230_",
  "_099231_",
  "_099232_",
  "_099233_",
  "_099234_",
  "_099235_",
  "_099236_",
  "_099237_",
  "_099238_",
  "_099239_",
  "_099241_",
  "_099242_",
  "_099243_",
  "_099244_",
  "_099245_",
  "_099246_",
  "_099247_",
  "_099248_",
  "_099249_",
  "_099250_",
  "_099251_",
  "_099252_",
  "_099256_",
  "_099257_",
  "_099258_",
  "_099259_",
  "_099260_",
  "_099261_",
  "_099262_",
  "_099263_",
  "_099264_",
  "_099265_",
  "_099266_",
  "_099267_",
  "_099268_",
  "_099269_",
  "_099270_",
  "_099271_",
  "_099272_",
  "_099273_",
  "_099274_",
  "_099275_",
  "_099276_",
  "_099277_",
  "_099278_",
  "_099279_",
  "_099280_",
  "_099281_",
  "_099282_",
  "_099283_",
  "_099284_",
  "_099285_",
  "_099286_",
  "_099287_",
  "_099288_",
  "_099289_",
  "_099290_",
  "_099291_",
  "_099292_",
  "_099293_",
  "_099294_",
  "_099295_",
  "_099296_",
  "_099297_",
  "_099298_",
  "_099299_",
  "_099300_",
  "_099301_",
  "_099302_",
  "_099303_",
  "_099304_",
  "_099305_",
  "_099306_",
  "_099307_",
  "_099308_",
  "_099309_",
  "_099310_",
  "_099311_",
  "_099312_",
  "_099313_",
  "_099314_",
  "_099315_",
  "_099316_",
  "_099317_",
  "_099318_",
  "_099319_",
  "_099320_",
  "_099321_",
  "_099322_",
  "_099323_",
  "_099324_",
  "_099325_",
  "_099326_",
  "_099327_",
  "_099328_",
  "_099329_",
  "_099330_",
  "_099331_",
  "_099332_",
  "_099333_",
  "_099334_",
  "_099335_",
  "_099336_",
  "_099337_",
  "_099338_",
  "_099339_",
  "_099340_",
  "_099341_",
  "_099342_",
  "_099343_",
  "_099344_",
  "_099345_",
  "_099346_",
  "_099347_",
  "_099348_",
  "_099349_",
  "_099350_",
  "_099351_",
  "_099352_",
  "_099353_",
  "_099354_",
  "_099355_",
  "_099356_",
  "_099357_",
  "_099358_",
  "_099359_",
  "_099360_",
  "_099361_",
  "_099362_",
  "_099363_",
  "_099364_",
  "_099365_",
  "_099366_",
  "_099367_",
  "_099368_",
  "_099369_",
  "_099370_",
  "_099371_",
  "_099372_",
  "_099373_",
  "_099374_",
  "_099375_",
  "_099376_",
  "_099377_",
  "_099378_",
  "_099379_",
  "_099380_",
  "_099381_",
  "_099382_",
  "_099383_",
  "_099384_",
  "_099385_",
  "_099386_",
  "_099387_",
  "_099388_",
  "_099389_",
  "_099390_",
  "_099391_",
  "_099392_",
  "_099393_",
  "_099394_",
  "_099395_",
  "_099396_",
  "_099397_",
  "_099398_",
  "_099399_",
  "_099400_",
  "_099401_",
  "_099402_",
  "_099403_",
  "_099404_",
  "_099405_",
  "_099406_",
  "_099407_",
  "_099408_",
  "_099409_",
  "_099410_",
  "_099411_",
  "_099412_",
  "_099502_",
  "_099509_",
  "_099513_",
  "_099514_",
  "_099515_",
  "_099532_",
  "_099533_",
  "_099538_",
  "_099539_",
  "_099540_",
  "_099543_",
  "_099550_",
  "_099551_",
  "_099552_",
  "_099553_",
  "_099557_",
  "_099558_",
  "_099559_",
  "_099560_",
  "_099561_",
  "_099661_",
  "_099662_",
  "_099663_",
  "_100799_",
  "_101451_",
  "_101452_",
  "_101453_",
  "_101454_",
  "_101455_",
  "_101456_",
  "_101457_",
  "_101458_",
  "_101459_",
  "_101460_",
  "_101461_",
  "_101462_",
  "_101463_",
  "_101464_",
  "_101465_",
  "_101466_",
  "_101467_",
  "_101468_",
  "_101469_",
  "_101470_",
  "_101471_",
  "_101472_",
  "_101487_",
  "_101488_",
  "_101489_",
  "_101876_",
  "_101877_",
  "_103097_",
  "_103098_",
  "_103099_",
  "_103100_",
  "_103101_",
  "_103102_",
  "_103103_",
  "_103104_",
  "_103486_",
  "_103487_",
  "_103488_",
  "_103489_",
  "_103490_",
  "_103569_",
  "_103570_",
  "_103571_",
  "_103572_",
  "_103573_",
  "_103574_",
  "_103575_",
  "_103576_",
  "_103577_",
  "_103578_",
  "_103579_",
  "_103580_",
  "_103581_",
  "_103582_",
  "_103583_",
  "_103584_",
  "_103585_",
  "_103586_",
  "_103655_",
  "_103656_",
  "_103713_",
  "_103714_",
  "_103715_",
  "_103716_",
  "_103875_",
  "_103876_",
  "_103877_",
  "_103878_",
  "_103879_",
  "_103880_",
  "_103993_",
  "_103994_",
  "_105380_",
  "_105383_",
  "_105384_",
  "_105385_",
  "_105455_",
  "_105456_",
  "_105457_",
  "_105458_",
  "_105459_",
  "_105460_",
  "_105483_",
  "_105484_",
  "_105485_",
  "_105854_",
  "_105855_",
  "_105871_",
  "_106122_",
  "_106123_",
  "_106124_",
  "_106125_",
  "_106774_",
  "_106775_",
  "_106776_",
  "_106777_",
  "_106778_",
  "_106779_",
  "_106787_",
  "_106893_",
  "_106894_",
  "_106895_",
  "_106899_",
  "_106900_",
  "_106901_",
  "_106902_",
  "_106903_",
  "load_slew21275",
  "load_slew21276",
  "load_slew21899",
  "load_slew21900",
  "load_slew23197",
  "load_slew23200",
  "load_slew23208",
  "load_slew23209",
  "load_slew23211",
  "load_slew23212",
  "load_slew23213",
  "load_slew23214",
  "load_slew23215",
  "load_slew23216",
  "load_slew23217",
  "load_slew23270",
  "load_slew23313",
  "load_slew25004",
  "load_slew25035",
  "load_slew25197",
  "load_slew28342",
  "rebuffer11677",
  "rebuffer11692",
  "rebuffer11755",
  "rebuffer25642",
  "rebuffer25658",
  "rebuffer25798",
  "rebuffer25815",
  "rebuffer25816",
  "rebuffer25825",
  "rebuffer25829",
  "rebuffer2588",
  "rebuffer25892",
  "rebuffer2590",
  "rebuffer2591",
  "rebuffer25912",
  "rebuffer25914",
  "rebuffer25917",
  "rebuffer2594",
  "rebuffer25948",
  "rebuffer2597",
  "rebuffer25979",
  "rebuffer25980",
  "rebuffer2599",
  "rebuffer26003",
  "rebuffer2603",
  "rebuffer26042",
  "rebuffer2605",
  "rebuffer2609",
  "rebuffer2612",
  "rebuffer2613",
  "rebuffer2616",
  "rebuffer2620",
  "rebuffer2625",
  "rebuffer2741",
  "rebuffer3758",
  "rebuffer7402",
  "rebuffer7488",
  "rebuffer7489",
  "rebuffer8441",
  "rebuffer8442",
  "rebuffer8451",
  "rebuffer8452",
  "rebuffer8453",
  "rebuffer8454",
  "rebuffer8455",
  "rebuffer8456",
  "rebuffer8458",
  "rebuffer8459",
  "rebuffer9862",
  "remap12855",
  "remap12856",
  "remap12857",
  "remap12858",
  "u_kv_store.first_bad[0]$_DFF_P_",
  "u_kv_store.first_bad[1]$_DFF_P_",
  "u_kv_store.first_bad[2]$_DFF_P_",
  "u_kv_store.first_bad[3]$_DFF_P_",
  "u_kv_store.first_bad[4]$_DFF_P_",
  "u_kv_store.first_bad[5]$_DFF_P_",
  "u_kv_store.first_bad[6]$_DFF_P_",
  "u_kv_store.first_bad[7]$_DFF_P_",
  "u_kv_store.first_bad[8]$_DFF_P_",
  "u_kv_store.first_bad[9]$_DFF_P_",
  "u_kv_store.key_first_bad[0]$_DFFE_PP_",
  "u_kv_store.key_first_bad[1]$_DFFE_PP_",
  "u_kv_store.key_first_bad[2]$_DFFE_PP_",
  "u_kv_store.key_first_bad[3]$_DFFE_PP_",
  "u_kv_store.key_first_bad[4]$_DFFE_PP_",
  "u_kv_store.key_first_bad[5]$_DFFE_PP_",
  "u_kv_store.key_first_bad[6]$_DFFE_PP_",
  "u_kv_store.key_first_bad[7]$_DFFE_PP_",
  "u_kv_store.key_first_bad[8]$_DFFE_PP_",
  "u_kv_store.key_first_bad[9]$_DFFE_PP_",
  "u_kv_store.value_first_bad[0]$_DFFE_PP_",
  "u_kv_store.value_first_bad[1]$_DFFE_PP_",
  "u_kv_store.value_first_bad[2]$_DFFE_PP_",
  "u_kv_store.value_first_bad[3]$_DFFE_PP_",
  "u_kv_store.value_first_bad[4]$_DFFE_PP_",
  "u_kv_store.value_first_bad[5]$_DFFE_PP_",
  "u_kv_store.value_first_bad[6]$_DFFE_PP_",
  "u_kv_store.value_first_bad[7]$_DFFE_PP_",
  "u_kv_store.value_first_bad[8]$_DFFE_PP_",
  "u_kv_store.value_first_bad[9]$_DFFE_PP_",
  "u_sequencer.g_block_record[0].clear$_DFF_P_",
  "u_sequencer.g_block_record[0].last[0]$_DFF_P_",
  "u_sequencer.g_block_record[0].last[1]$_DFF_P_",
  "u_sequencer.g_block_record[0].last[2]$_DFF_P_",
  "u_sequencer.g_block_record[0].last[3]$_DFF_P_",
  "u_sequencer.g_block_record[0].last[4]$_DFF_P_",
  "u_sequencer.g_block_record[0].last[5]$_DFF_P_",
  "u_sequencer.g_block_record[0].last[6]$_DFF_P_",
  "u_sequencer.g_block_record[0].last[7]$_DFF_P_",
  "u_sequencer.g_block_record[0].last[8]$_DFF_P_",
  "u_sequencer.g_block_record[1].clear$_DFF_P_",
  "u_sequencer.g_block_record[1].last[0]$_DFF_P_",
  "u_sequencer.g_block_record[1].last[1]$_DFF_P_",
  "u_sequencer.g_block_record[1].last[2]$_DFF_P_",
  "u_sequencer.g_block_record[1].last[3]$_DFF_P_",
  "u_sequencer.g_block_record[1].last[4]$_DFF_P_",
  "u_sequencer.g_block_record[1].last[5]$_DFF_P_",
  "u_sequencer.g_block_record[1].last[6]$_DFF_P_",
  "u_sequencer.g_block_record[1].last[7]$_DFF_P_",
  "u_sequencer.g_block_record[1].last[8]$_DFF_P_",
  "u_csr.span*",
  "u_kv_store.bad_mark*",
  "u_kv_store.mark_clear*",
  "u_kv_store.mark_group*",
  "u_kv_store.mark_group_index*",
  "u_kv_store.mark_slot*",
  "u_kv_store.mark_write*",
  "u_kv_store.mark_write_slot*",
  "u_kv_store.slot_bad*",
  "u_sequencer.span_masked*",
  "u_sequencer.tag_key_limit*",
  "u_sequencer.tag_row_position*",
  "u_sequencer.visible_bad*",
]
reason = "the cells that the SPAN patch leaves without a load are removed, its new flops join the clock tree, and the flops that it removes leave it"
