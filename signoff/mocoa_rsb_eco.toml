include = ["signoff/mocoa_rsb.limits.toml", "signoff/mocoa_rsb.shared.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth/mocoa_rsb.v"
def = "build/eco/6_final.def"
gds = "build/eco/6_final.gds"

# Release 1.1's routed database, which the ECO starts from.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.2 lays the W burst length rule into release 1.1's routed database, whose outline, pins and placement the chip has already taken; the cells listed under except are the start cells that the change left without a load (the old cones of the changed registers and the hold and repair buffers in them), which the ECO removes, and ten start cells that the timing repair of the flow's ECO round moved by at most 1.1 um (run record Release 1.2 as a functional ECO)"
# BEGIN REMOVED CELLS (written by eco/frozen_except.py from the ECO's final DEF)
except = [
  "_060996_",
  "_060997_",
  "_060998_",
  "_060999_",
  "_061001_",
  "_061003_",
  "_061005_",
  "_061008_",
  "_061009_",
  "_061010_",
  "_061011_",
  "_061012_",
  "_061014_",
  "_061015_",
  "_061016_",
  "_061017_",
  "_061018_",
  "_065179_",
  "_065180_",
  "_065181_",
  "_065182_",
  "_065188_",
  "_065189_",
  "_065305_",
  "_065308_",
  "_065310_",
  "_065311_",
  "_065312_",
  "_065314_",
  "_065315_",
  "_065316_",
  "_065317_",
  "_065318_",
  "_065319_",
  "_065320_",
  "_065322_",
  "_065323_",
  "_065324_",
  "_065326_",
  "_065327_",
  "_065328_",
  "_065329_",
  "_065330_",
  "_065331_",
  "_065332_",
  "_065334_",
  "_065335_",
  "_065336_",
  "_065338_",
  "_065339_",
  "_065340_",
  "_065342_",
  "_065343_",
  "_065344_",
  "_065345_",
  "_065346_",
  "_065347_",
  "_065348_",
  "_065350_",
  "_065351_",
  "_065352_",
  "_065354_",
  "_065355_",
  "_065356_",
  "_065358_",
  "_065359_",
  "_065360_",
  "_065362_",
  "_065363_",
  "_065364_",
  "_065366_",
  "_065367_",
  "_065368_",
  "_065370_",
  "_065371_",
  "_065372_",
  "_065374_",
  "_065375_",
  "_065376_",
  "_065378_",
  "_065379_",
  "_065380_",
  "_065382_",
  "_065383_",
  "_065384_",
  "_065386_",
  "_065387_",
  "_065388_",
  "_065389_",
  "_065390_",
  "_065391_",
  "_065392_",
  "_065394_",
  "_065395_",
  "_065396_",
  "_065398_",
  "_065399_",
  "_065400_",
  "_065402_",
  "_065403_",
  "_065404_",
  "_065405_",
  "_065406_",
  "_065407_",
  "_065408_",
  "_065410_",
  "_065411_",
  "_065412_",
  "_065414_",
  "_065415_",
  "_065416_",
  "_065418_",
  "_065419_",
  "_065420_",
  "_065422_",
  "_065423_",
  "_065424_",
  "_065426_",
  "_065427_",
  "_065428_",
  "_065430_",
  "_065431_",
  "_065432_",
  "_065433_",
  "_065434_",
  "_065435_",
  "_065436_",
  "_065438_",
  "_065439_",
  "_065440_",
  "_065441_",
  "_065442_",
  "_065443_",
  "_065444_",
  "_065446_",
  "_065447_",
  "_065448_",
  "_065449_",
  "_065450_",
  "_065451_",
  "_065452_",
  "_065453_",
  "_065454_",
  "_065455_",
  "_065456_",
  "_065457_",
  "_065458_",
  "_065459_",
  "_065460_",
  "_065461_",
  "_065462_",
  "_065463_",
  "_065464_",
  "_065465_",
  "_065466_",
  "_065467_",
  "_065468_",
  "_065469_",
  "_065470_",
  "_065471_",
  "_065472_",
  "_065474_",
  "_065475_",
  "_065476_",
  "_065477_",
  "_065478_",
  "_065479_",
  "_065480_",
  "_065481_",
  "_065482_",
  "_065483_",
  "_065484_",
  "_065485_",
  "_065486_",
  "_065487_",
  "_065488_",
  "_065489_",
  "_065490_",
  "_065491_",
  "_065492_",
  "_065493_",
  "_065494_",
  "_065495_",
  "_065496_",
  "_065497_",
  "_065498_",
  "_065499_",
  "_065500_",
  "_065501_",
  "_065502_",
  "_065503_",
  "_065504_",
  "_065505_",
  "_065506_",
  "_065507_",
  "_065508_",
  "_065509_",
  "_065510_",
  "_065511_",
  "_065512_",
  "_065513_",
  "_065514_",
  "_065515_",
  "_065516_",
  "_065526_",
  "_065528_",
  "_065530_",
  "_065532_",
  "_065533_",
  "_065534_",
  "_065535_",
  "_065536_",
  "_065537_",
  "_065538_",
  "_065539_",
  "_065540_",
  "_065541_",
  "_065542_",
  "_065543_",
  "_065544_",
  "_065545_",
  "_065546_",
  "_065547_",
  "_065548_",
  "_065549_",
  "_065550_",
  "_065551_",
  "_065552_",
  "_065553_",
  "_065554_",
  "_065555_",
  "_065556_",
  "_065557_",
  "_065558_",
  "_065559_",
  "_065560_",
  "_065561_",
  "_065562_",
  "_066795_",
  "_066803_",
  "_066804_",
  "_066805_",
  "_066917_",
  "_066918_",
  "_066919_",
  "_066920_",
  "_066921_",
  "_066922_",
  "_066923_",
  "_066926_",
  "_066929_",
  "_066931_",
  "_066932_",
  "_066934_",
  "_066935_",
  "_066936_",
  "_066939_",
  "_066940_",
  "_066943_",
  "_066945_",
  "_066946_",
  "_066947_",
  "_066948_",
  "_066949_",
  "_066950_",
  "_066951_",
  "_066952_",
  "_066953_",
  "_066954_",
  "_066955_",
  "_066956_",
  "_066957_",
  "_066958_",
  "_066961_",
  "_066962_",
  "_066963_",
  "_066964_",
  "_066965_",
  "_066966_",
  "_066967_",
  "_066968_",
  "_066971_",
  "_066973_",
  "_066976_",
  "_066977_",
  "_066978_",
  "_066979_",
  "_066980_",
  "_066983_",
  "_066984_",
  "_066986_",
  "_066987_",
  "_066988_",
  "_066989_",
  "_066990_",
  "_066991_",
  "_066992_",
  "_066993_",
  "_066994_",
  "_066995_",
  "_066996_",
  "_066997_",
  "_067000_",
  "_067001_",
  "_067003_",
  "_067006_",
  "_067007_",
  "_067010_",
  "_067011_",
  "_067014_",
  "_067016_",
  "_067017_",
  "_067018_",
  "_067021_",
  "_067022_",
  "_067024_",
  "_067025_",
  "_067026_",
  "_067027_",
  "_067028_",
  "_067029_",
  "_067030_",
  "_067031_",
  "_067032_",
  "_067033_",
  "_067034_",
  "_067035_",
  "_067036_",
  "_067037_",
  "_067038_",
  "_067039_",
  "_067040_",
  "_067041_",
  "_067042_",
  "_067043_",
  "_067044_",
  "_067045_",
  "_067048_",
  "_067051_",
  "_067053_",
  "_067054_",
  "_067055_",
  "_067057_",
  "_067058_",
  "_067059_",
  "_067060_",
  "_067062_",
  "_067063_",
  "_067066_",
  "_067067_",
  "_067068_",
  "_067069_",
  "_067070_",
  "_067071_",
  "_067072_",
  "_067073_",
  "_067074_",
  "_067075_",
  "_067076_",
  "_067081_",
  "_067082_",
  "_067083_",
  "_067084_",
  "_067085_",
  "_067087_",
  "_067088_",
  "_067126_",
  "_067128_",
  "_067130_",
  "_067132_",
  "_067133_",
  "_067134_",
  "_067135_",
  "_067136_",
  "_067139_",
  "_067142_",
  "_067143_",
  "_067144_",
  "_067145_",
  "_067146_",
  "_069878_",
  "_069880_",
  "_069881_",
  "_069883_",
  "_069885_",
  "_069887_",
  "_069889_",
  "_069891_",
  "_069893_",
  "_069895_",
  "_069897_",
  "_069899_",
  "_069901_",
  "_069903_",
  "_069905_",
  "_069907_",
  "_069909_",
  "_069911_",
  "_069913_",
  "_069915_",
  "_069917_",
  "_069919_",
  "_069921_",
  "_069923_",
  "_069925_",
  "_069927_",
  "_069929_",
  "_069931_",
  "_069933_",
  "_069935_",
  "_069937_",
  "_069939_",
  "_069941_",
  "_069943_",
  "_069945_",
  "_069947_",
  "_069949_",
  "_069951_",
  "_069953_",
  "_069955_",
  "_069957_",
  "_069959_",
  "_069961_",
  "_069963_",
  "_069965_",
  "_069967_",
  "_069969_",
  "_069971_",
  "_069973_",
  "_069975_",
  "_069977_",
  "_069979_",
  "_069981_",
  "_069983_",
  "_069985_",
  "_069987_",
  "_069989_",
  "_069991_",
  "_069993_",
  "_069995_",
  "_069997_",
  "_069999_",
  "_070001_",
  "_070003_",
  "_070005_",
  "_070007_",
  "_070008_",
  "_070010_",
  "_070011_",
  "_070013_",
  "_070015_",
  "_070017_",
  "_070019_",
  "_070021_",
  "_070023_",
  "_070025_",
  "_070027_",
  "_070029_",
  "_070031_",
  "_070033_",
  "_070035_",
  "_070037_",
  "_070039_",
  "_070041_",
  "_070043_",
  "_070045_",
  "_070047_",
  "_070049_",
  "_070051_",
  "_070053_",
  "_070055_",
  "_070057_",
  "_070059_",
  "_070061_",
  "_070063_",
  "_070065_",
  "_070067_",
  "_070069_",
  "_070071_",
  "_070073_",
  "_070075_",
  "_070077_",
  "_070079_",
  "_070081_",
  "_070083_",
  "_070085_",
  "_070087_",
  "_070089_",
  "_070091_",
  "_070093_",
  "_070095_",
  "_070097_",
  "_070099_",
  "_070101_",
  "_070103_",
  "_070105_",
  "_070107_",
  "_070109_",
  "_070111_",
  "_070113_",
  "_070115_",
  "_070117_",
  "_070119_",
  "_070121_",
  "_070123_",
  "_070125_",
  "_070127_",
  "_070129_",
  "_070131_",
  "_070133_",
  "_070135_",
  "_070137_",
  "_070138_",
  "_070140_",
  "_070141_",
  "_070143_",
  "_070145_",
  "_070147_",
  "_070149_",
  "_070151_",
  "_070153_",
  "_070155_",
  "_070157_",
  "_070159_",
  "_070161_",
  "_070163_",
  "_070165_",
  "_070167_",
  "_070169_",
  "_070171_",
  "_070173_",
  "_070175_",
  "_070177_",
  "_070179_",
  "_070181_",
  "_070183_",
  "_070185_",
  "_070187_",
  "_070189_",
  "_070191_",
  "_070193_",
  "_070195_",
  "_070197_",
  "_070199_",
  "_070201_",
  "_070203_",
  "_070205_",
  "_070207_",
  "_070209_",
  "_070211_",
  "_070213_",
  "_070215_",
  "_070217_",
  "_070219_",
  "_070221_",
  "_070223_",
  "_070225_",
  "_070227_",
  "_070229_",
  "_070231_",
  "_070233_",
  "_070235_",
  "_070237_",
  "_070239_",
  "_070241_",
  "_070243_",
  "_070245_",
  "_070247_",
  "_070249_",
  "_070251_",
  "_070253_",
  "_070255_",
  "_070257_",
  "_070259_",
  "_070261_",
  "_070263_",
  "_070265_",
  "_070267_",
  "_070268_",
  "_070270_",
  "_070271_",
  "_070273_",
  "_070275_",
  "_070277_",
  "_070279_",
  "_070281_",
  "_070283_",
  "_070285_",
  "_070287_",
  "_070289_",
  "_070291_",
  "_070293_",
  "_070295_",
  "_070297_",
  "_070299_",
  "_070301_",
  "_070303_",
  "_070305_",
  "_070307_",
  "_070309_",
  "_070311_",
  "_070313_",
  "_070315_",
  "_070317_",
  "_070319_",
  "_070321_",
  "_070323_",
  "_070325_",
  "_070327_",
  "_070329_",
  "_070331_",
  "_070333_",
  "_070335_",
  "_070337_",
  "_070339_",
  "_070341_",
  "_070343_",
  "_070345_",
  "_070347_",
  "_070349_",
  "_070351_",
  "_070353_",
  "_070355_",
  "_070357_",
  "_070359_",
  "_070361_",
  "_070363_",
  "_070365_",
  "_070367_",
  "_070369_",
  "_070371_",
  "_070373_",
  "_070375_",
  "_070377_",
  "_070379_",
  "_070381_",
  "_070383_",
  "_070385_",
  "_070387_",
  "_070389_",
  "_070391_",
  "_070393_",
  "_070395_",
  "_070397_",
  "_070398_",
  "_070400_",
  "_070401_",
  "_070403_",
  "_070405_",
  "_070407_",
  "_070409_",
  "_070411_",
  "_070413_",
  "_070415_",
  "_070417_",
  "_070419_",
  "_070421_",
  "_070423_",
  "_070425_",
  "_070427_",
  "_070429_",
  "_070431_",
  "_070433_",
  "_070435_",
  "_070437_",
  "_070439_",
  "_070441_",
  "_070443_",
  "_070445_",
  "_070447_",
  "_070449_",
  "_070451_",
  "_070453_",
  "_070455_",
  "_070457_",
  "_070459_",
  "_070461_",
  "_070463_",
  "_070465_",
  "_070467_",
  "_070469_",
  "_070471_",
  "_070473_",
  "_070475_",
  "_070477_",
  "_070479_",
  "_070481_",
  "_070483_",
  "_070485_",
  "_070487_",
  "_070489_",
  "_070491_",
  "_070493_",
  "_070495_",
  "_070497_",
  "_070499_",
  "_070501_",
  "_070503_",
  "_070505_",
  "_070507_",
  "_070509_",
  "_070511_",
  "_070513_",
  "_070515_",
  "_070517_",
  "_070519_",
  "_070521_",
  "_070523_",
  "_070525_",
  "_070527_",
  "_070528_",
  "_070530_",
  "_070531_",
  "_070533_",
  "_070535_",
  "_070537_",
  "_070539_",
  "_070541_",
  "_070543_",
  "_070545_",
  "_070547_",
  "_070549_",
  "_070551_",
  "_070553_",
  "_070555_",
  "_070557_",
  "_070559_",
  "_070561_",
  "_070563_",
  "_070565_",
  "_070567_",
  "_070569_",
  "_070571_",
  "_070573_",
  "_070575_",
  "_070577_",
  "_070579_",
  "_070581_",
  "_070583_",
  "_070585_",
  "_070587_",
  "_070589_",
  "_070591_",
  "_070593_",
  "_070595_",
  "_070597_",
  "_070599_",
  "_070601_",
  "_070603_",
  "_070605_",
  "_070607_",
  "_070609_",
  "_070611_",
  "_070613_",
  "_070615_",
  "_070617_",
  "_070619_",
  "_070621_",
  "_070623_",
  "_070625_",
  "_070627_",
  "_070629_",
  "_070631_",
  "_070633_",
  "_070635_",
  "_070637_",
  "_070639_",
  "_070641_",
  "_070643_",
  "_070645_",
  "_070647_",
  "_070649_",
  "_070651_",
  "_070653_",
  "_070655_",
  "_070657_",
  "_070658_",
  "_070660_",
  "_070661_",
  "_070663_",
  "_070665_",
  "_070667_",
  "_070669_",
  "_070671_",
  "_070673_",
  "_070675_",
  "_070677_",
  "_070679_",
  "_070681_",
  "_070683_",
  "_070685_",
  "_070687_",
  "_070689_",
  "_070691_",
  "_070693_",
  "_070695_",
  "_070697_",
  "_070699_",
  "_070701_",
  "_070703_",
  "_070705_",
  "_070707_",
  "_070709_",
  "_070711_",
  "_070713_",
  "_070715_",
  "_070717_",
  "_070719_",
  "_070721_",
  "_070723_",
  "_070725_",
  "_070727_",
  "_070729_",
  "_070731_",
  "_070733_",
  "_070735_",
  "_070737_",
  "_070739_",
  "_070741_",
  "_070743_",
  "_070745_",
  "_070747_",
  "_070749_",
  "_070751_",
  "_070753_",
  "_070755_",
  "_070757_",
  "_070759_",
  "_070761_",
  "_070763_",
  "_070765_",
  "_070767_",
  "_070769_",
  "_070771_",
  "_070773_",
  "_070775_",
  "_070777_",
  "_070779_",
  "_070781_",
  "_070783_",
  "_070785_",
  "_070787_",
  "_070789_",
  "_070791_",
  "_070792_",
  "_070794_",
  "_070796_",
  "_070798_",
  "_070800_",
  "_070802_",
  "_070804_",
  "_070806_",
  "_070808_",
  "_070810_",
  "_070812_",
  "_070814_",
  "_070816_",
  "_070818_",
  "_070820_",
  "_070822_",
  "_070824_",
  "_070826_",
  "_070828_",
  "_070830_",
  "_070832_",
  "_070834_",
  "_070836_",
  "_070838_",
  "_070840_",
  "_070842_",
  "_070844_",
  "_070846_",
  "_070848_",
  "_070850_",
  "_070852_",
  "_070854_",
  "_070856_",
  "_070858_",
  "_070860_",
  "_070862_",
  "_070864_",
  "_070866_",
  "_070868_",
  "_070870_",
  "_070872_",
  "_070874_",
  "_070876_",
  "_070878_",
  "_070880_",
  "_070882_",
  "_070884_",
  "_070886_",
  "_070888_",
  "_070890_",
  "_070892_",
  "_070894_",
  "_070896_",
  "_070898_",
  "_070900_",
  "_070902_",
  "_070904_",
  "_070906_",
  "_070908_",
  "_070910_",
  "_070912_",
  "_070914_",
  "_070916_",
  "_070918_",
  "_073524_",
  "_073644_",
  "_075279_",
  "_077213_",
  "_083194_",
  "_083195_",
  "_083196_",
  "_083197_",
  "_083199_",
  "_083200_",
  "_083201_",
  "_083202_",
  "_083278_",
  "_083279_",
  "_083280_",
  "_083282_",
  "_083283_",
  "_083285_",
  "_083287_",
  "_083320_",
  "_083321_",
  "_083322_",
  "_083324_",
  "_083325_",
  "_083329_",
  "_083330_",
  "_083333_",
  "_083334_",
  "_083335_",
  "_083336_",
  "_083337_",
  "_083338_",
  "_083339_",
  "_083340_",
  "_083341_",
  "_083342_",
  "_083343_",
  "_087412_",
  "_087414_",
  "_087415_",
  "_087416_",
  "_087418_",
  "_087419_",
  "_087421_",
  "_087422_",
  "_087425_",
  "_087428_",
  "_087429_",
  "_087430_",
  "_087431_",
  "_087432_",
  "_087433_",
  "_087434_",
  "_087435_",
  "_087438_",
  "_087439_",
  "_087440_",
  "_087441_",
  "_087442_",
  "_087443_",
  "_087479_",
  "_087480_",
  "_087481_",
  "_087482_",
  "_087483_",
  "hold31914",
  "hold31971",
  "hold31972",
  "hold31974",
  "hold32028",
  "hold33056",
  "hold33057",
  "hold33058",
  "hold33059",
  "hold33068",
  "hold33077",
  "hold33131",
  "hold34728",
  "hold34756",
  "hold34765",
  "hold35487",
  "hold35493",
  "hold35521",
  "hold35526",
  "hold35533",
  "hold35562",
  "hold35568",
  "hold35579",
  "hold35677",
  "hold35682",
  "hold35701",
  "hold35730",
  "hold35800",
  "hold35812",
  "hold35818",
  "hold35830",
  "hold35872",
  "hold35965",
  "hold36132",
  "hold36140",
  "hold36287",
  "hold36306",
  "hold36388",
  "hold36403",
  "hold36452",
  "hold36474",
  "hold36477",
  "hold36487",
  "hold36560",
  "hold36603",
  "hold36728",
  "hold36747",
  "hold36752",
  "hold36798",
  "hold36850",
  "hold36877",
  "hold36898",
  "hold37070",
  "hold37323",
  "hold37448",
  "hold37578",
  "hold37599",
  "hold37777",
  "hold37810",
  "hold37859",
  "hold37935",
  "hold37937",
  "hold37940",
  "hold38084",
  "hold38171",
  "hold38258",
  "hold38290",
  "hold38312",
  "hold38343",
  "hold38360",
  "hold38387",
  "load_slew22718",
  "port_buffer_38326927",
  "rebuffer10278",
  "rebuffer10641",
  "rebuffer10642",
  "rebuffer10643",
  "rebuffer10644",
  "rebuffer10645",
  "rebuffer10646",
  "rebuffer10647",
  "rebuffer10648",
  "rebuffer10649",
  "rebuffer10650",
  "rebuffer10651",
  "rebuffer10652",
  "rebuffer10653",
  "rebuffer10654",
  "rebuffer10655",
  "rebuffer10656",
  "rebuffer10657",
  "rebuffer10658",
  "rebuffer10659",
  "rebuffer10660",
  "rebuffer10661",
  "rebuffer10663",
  "rebuffer10664",
  "rebuffer10665",
  "rebuffer10872",
  "rebuffer10873",
  "rebuffer10874",
  "rebuffer10875",
  "rebuffer11069",
  "rebuffer11070",
  "rebuffer11071",
  "rebuffer11072",
  "rebuffer11073",
  "rebuffer11074",
  "rebuffer11919",
  "rebuffer11998",
  "rebuffer13453",
  "rebuffer13454",
  "rebuffer13455",
  "rebuffer13456",
  "rebuffer13457",
  "rebuffer13458",
  "rebuffer14300",
  "rebuffer14304",
  "rebuffer14318",
  "rebuffer14328",
  "rebuffer14329",
  "rebuffer14330",
  "rebuffer14331",
  "rebuffer14332",
  "rebuffer14578",
  "rebuffer14625",
  "rebuffer19180",
  "rebuffer19550",
  "rebuffer19551",
  "rebuffer19552",
  "rebuffer19553",
  "rebuffer19557",
  "rebuffer19559",
  "rebuffer19561",
  "rebuffer19567",
  "rebuffer19568",
  "rebuffer19572",
  "rebuffer19574",
  "rebuffer19578",
  "rebuffer19579",
  "rebuffer19582",
  "rebuffer19630",
  "rebuffer19631",
  "rebuffer19633",
  "rebuffer19636",
  "rebuffer19637",
  "rebuffer19638",
  "rebuffer19643",
  "rebuffer19644",
  "rebuffer19645",
  "rebuffer19683",
  "rebuffer19723",
  "rebuffer19727",
  "rebuffer19770",
  "rebuffer20555",
  "rebuffer211",
  "rebuffer274",
  "rebuffer29312",
  "rebuffer29313",
  "remap25751",
  "remap25875",
  "remap26368",
  "u_checker.address7[11]$_DFF_P_",
  "u_checker.data2[10]$_DFF_P_",
]
# END REMOVED CELLS
