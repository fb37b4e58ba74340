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
reason = "release 1.2 lays the W burst length rule into release 1.1's routed database, whose outline, pins and placement the chip has already taken; the cells listed under except are the start cells that the change left without a load (the old cones of the changed registers and the hold and repair buffers in them), which the ECO removes, and the start cells that the timing repair of the flow's ECO round moved, by at most 1.08 um along a row and 0.81 um across (run record Release 1.2 as a functional ECO)"
# BEGIN REMOVED CELLS (written by eco/frozen_except.py from the ECO's final DEF)
except = [
  "_060912_",
  "_060996_",
  "_060997_",
  "_060998_",
  "_060999_",
  "_061000_",
  "_061001_",
  "_061002_",
  "_061003_",
  "_061004_",
  "_061005_",
  "_061006_",
  "_061007_",
  "_061008_",
  "_061009_",
  "_061010_",
  "_061011_",
  "_061012_",
  "_061013_",
  "_061014_",
  "_061015_",
  "_061016_",
  "_061017_",
  "_061018_",
  "_062020_",
  "_065179_",
  "_065180_",
  "_065181_",
  "_065182_",
  "_065184_",
  "_065186_",
  "_065187_",
  "_065188_",
  "_065189_",
  "_065191_",
  "_065305_",
  "_065308_",
  "_065309_",
  "_065310_",
  "_065311_",
  "_065312_",
  "_065313_",
  "_065314_",
  "_065315_",
  "_065316_",
  "_065317_",
  "_065318_",
  "_065319_",
  "_065320_",
  "_065321_",
  "_065322_",
  "_065323_",
  "_065324_",
  "_065325_",
  "_065326_",
  "_065327_",
  "_065328_",
  "_065329_",
  "_065330_",
  "_065331_",
  "_065332_",
  "_065333_",
  "_065334_",
  "_065335_",
  "_065336_",
  "_065337_",
  "_065338_",
  "_065339_",
  "_065340_",
  "_065341_",
  "_065342_",
  "_065343_",
  "_065344_",
  "_065345_",
  "_065346_",
  "_065347_",
  "_065348_",
  "_065349_",
  "_065350_",
  "_065351_",
  "_065352_",
  "_065353_",
  "_065354_",
  "_065355_",
  "_065356_",
  "_065357_",
  "_065358_",
  "_065359_",
  "_065360_",
  "_065361_",
  "_065362_",
  "_065363_",
  "_065364_",
  "_065365_",
  "_065366_",
  "_065367_",
  "_065368_",
  "_065369_",
  "_065370_",
  "_065371_",
  "_065372_",
  "_065373_",
  "_065374_",
  "_065375_",
  "_065376_",
  "_065377_",
  "_065378_",
  "_065379_",
  "_065380_",
  "_065381_",
  "_065382_",
  "_065383_",
  "_065384_",
  "_065385_",
  "_065386_",
  "_065387_",
  "_065388_",
  "_065389_",
  "_065390_",
  "_065391_",
  "_065392_",
  "_065393_",
  "_065394_",
  "_065395_",
  "_065396_",
  "_065397_",
  "_065398_",
  "_065399_",
  "_065400_",
  "_065401_",
  "_065402_",
  "_065403_",
  "_065404_",
  "_065405_",
  "_065406_",
  "_065407_",
  "_065408_",
  "_065409_",
  "_065410_",
  "_065411_",
  "_065412_",
  "_065413_",
  "_065414_",
  "_065415_",
  "_065416_",
  "_065417_",
  "_065418_",
  "_065419_",
  "_065420_",
  "_065421_",
  "_065422_",
  "_065423_",
  "_065424_",
  "_065425_",
  "_065426_",
  "_065427_",
  "_065428_",
  "_065429_",
  "_065430_",
  "_065431_",
  "_065432_",
  "_065433_",
  "_065434_",
  "_065435_",
  "_065436_",
  "_065437_",
  "_065438_",
  "_065439_",
  "_065440_",
  "_065441_",
  "_065442_",
  "_065443_",
  "_065444_",
  "_065445_",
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
  "_065473_",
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
  "_065517_",
  "_065518_",
  "_065519_",
  "_065520_",
  "_065522_",
  "_065523_",
  "_065524_",
  "_065525_",
  "_065526_",
  "_065527_",
  "_065528_",
  "_065529_",
  "_065530_",
  "_065531_",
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
  "_066924_",
  "_066926_",
  "_066927_",
  "_066929_",
  "_066931_",
  "_066932_",
  "_066934_",
  "_066935_",
  "_066936_",
  "_066937_",
  "_066939_",
  "_066940_",
  "_066941_",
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
  "_066959_",
  "_066961_",
  "_066962_",
  "_066963_",
  "_066964_",
  "_066965_",
  "_066966_",
  "_066967_",
  "_066968_",
  "_066969_",
  "_066971_",
  "_066973_",
  "_066974_",
  "_066976_",
  "_066977_",
  "_066978_",
  "_066979_",
  "_066980_",
  "_066981_",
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
  "_066998_",
  "_067000_",
  "_067001_",
  "_067003_",
  "_067004_",
  "_067006_",
  "_067007_",
  "_067008_",
  "_067010_",
  "_067011_",
  "_067012_",
  "_067014_",
  "_067016_",
  "_067017_",
  "_067018_",
  "_067019_",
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
  "_067046_",
  "_067048_",
  "_067049_",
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
  "_067064_",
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
  "_067077_",
  "_067078_",
  "_067079_",
  "_067080_",
  "_067081_",
  "_067082_",
  "_067083_",
  "_067084_",
  "_067085_",
  "_067086_",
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
  "_067137_",
  "_067139_",
  "_067140_",
  "_067142_",
  "_067143_",
  "_067144_",
  "_067145_",
  "_067146_",
  "_069537_",
  "_069538_",
  "_069623_",
  "_069661_",
  "_069875_",
  "_069876_",
  "_069877_",
  "_069878_",
  "_069879_",
  "_069880_",
  "_069881_",
  "_069882_",
  "_069883_",
  "_069884_",
  "_069885_",
  "_069886_",
  "_069887_",
  "_069888_",
  "_069889_",
  "_069890_",
  "_069891_",
  "_069892_",
  "_069893_",
  "_069894_",
  "_069895_",
  "_069896_",
  "_069897_",
  "_069898_",
  "_069899_",
  "_069900_",
  "_069901_",
  "_069902_",
  "_069903_",
  "_069904_",
  "_069905_",
  "_069906_",
  "_069907_",
  "_069908_",
  "_069909_",
  "_069910_",
  "_069911_",
  "_069912_",
  "_069913_",
  "_069914_",
  "_069915_",
  "_069916_",
  "_069917_",
  "_069918_",
  "_069919_",
  "_069920_",
  "_069921_",
  "_069922_",
  "_069923_",
  "_069924_",
  "_069925_",
  "_069926_",
  "_069927_",
  "_069928_",
  "_069929_",
  "_069930_",
  "_069931_",
  "_069932_",
  "_069933_",
  "_069934_",
  "_069935_",
  "_069936_",
  "_069937_",
  "_069938_",
  "_069939_",
  "_069940_",
  "_069941_",
  "_069942_",
  "_069943_",
  "_069944_",
  "_069945_",
  "_069946_",
  "_069947_",
  "_069948_",
  "_069949_",
  "_069950_",
  "_069951_",
  "_069952_",
  "_069953_",
  "_069954_",
  "_069955_",
  "_069956_",
  "_069957_",
  "_069958_",
  "_069959_",
  "_069960_",
  "_069961_",
  "_069962_",
  "_069963_",
  "_069964_",
  "_069965_",
  "_069966_",
  "_069967_",
  "_069968_",
  "_069969_",
  "_069970_",
  "_069971_",
  "_069972_",
  "_069973_",
  "_069974_",
  "_069975_",
  "_069976_",
  "_069977_",
  "_069978_",
  "_069979_",
  "_069980_",
  "_069981_",
  "_069982_",
  "_069983_",
  "_069984_",
  "_069985_",
  "_069986_",
  "_069987_",
  "_069988_",
  "_069989_",
  "_069990_",
  "_069991_",
  "_069992_",
  "_069993_",
  "_069994_",
  "_069995_",
  "_069996_",
  "_069997_",
  "_069998_",
  "_069999_",
  "_070000_",
  "_070001_",
  "_070002_",
  "_070003_",
  "_070004_",
  "_070005_",
  "_070006_",
  "_070007_",
  "_070008_",
  "_070009_",
  "_070010_",
  "_070011_",
  "_070012_",
  "_070013_",
  "_070014_",
  "_070015_",
  "_070016_",
  "_070017_",
  "_070018_",
  "_070019_",
  "_070020_",
  "_070021_",
  "_070022_",
  "_070023_",
  "_070024_",
  "_070025_",
  "_070026_",
  "_070027_",
  "_070028_",
  "_070029_",
  "_070030_",
  "_070031_",
  "_070032_",
  "_070033_",
  "_070034_",
  "_070035_",
  "_070036_",
  "_070037_",
  "_070038_",
  "_070039_",
  "_070040_",
  "_070041_",
  "_070042_",
  "_070043_",
  "_070044_",
  "_070045_",
  "_070046_",
  "_070047_",
  "_070048_",
  "_070049_",
  "_070050_",
  "_070051_",
  "_070052_",
  "_070053_",
  "_070054_",
  "_070055_",
  "_070056_",
  "_070057_",
  "_070058_",
  "_070059_",
  "_070060_",
  "_070061_",
  "_070062_",
  "_070063_",
  "_070064_",
  "_070065_",
  "_070066_",
  "_070067_",
  "_070068_",
  "_070069_",
  "_070070_",
  "_070071_",
  "_070072_",
  "_070073_",
  "_070074_",
  "_070075_",
  "_070076_",
  "_070077_",
  "_070078_",
  "_070079_",
  "_070080_",
  "_070081_",
  "_070082_",
  "_070083_",
  "_070084_",
  "_070085_",
  "_070086_",
  "_070087_",
  "_070088_",
  "_070089_",
  "_070090_",
  "_070091_",
  "_070092_",
  "_070093_",
  "_070094_",
  "_070095_",
  "_070096_",
  "_070097_",
  "_070098_",
  "_070099_",
  "_070100_",
  "_070101_",
  "_070102_",
  "_070103_",
  "_070104_",
  "_070105_",
  "_070106_",
  "_070107_",
  "_070108_",
  "_070109_",
  "_070110_",
  "_070111_",
  "_070112_",
  "_070113_",
  "_070114_",
  "_070115_",
  "_070116_",
  "_070117_",
  "_070118_",
  "_070119_",
  "_070120_",
  "_070121_",
  "_070122_",
  "_070123_",
  "_070124_",
  "_070125_",
  "_070126_",
  "_070127_",
  "_070128_",
  "_070129_",
  "_070130_",
  "_070131_",
  "_070132_",
  "_070133_",
  "_070134_",
  "_070135_",
  "_070136_",
  "_070137_",
  "_070138_",
  "_070139_",
  "_070140_",
  "_070141_",
  "_070142_",
  "_070143_",
  "_070144_",
  "_070145_",
  "_070146_",
  "_070147_",
  "_070148_",
  "_070149_",
  "_070150_",
  "_070151_",
  "_070152_",
  "_070153_",
  "_070154_",
  "_070155_",
  "_070156_",
  "_070157_",
  "_070158_",
  "_070159_",
  "_070160_",
  "_070161_",
  "_070162_",
  "_070163_",
  "_070164_",
  "_070165_",
  "_070166_",
  "_070167_",
  "_070168_",
  "_070169_",
  "_070170_",
  "_070171_",
  "_070172_",
  "_070173_",
  "_070174_",
  "_070175_",
  "_070176_",
  "_070177_",
  "_070178_",
  "_070179_",
  "_070180_",
  "_070181_",
  "_070182_",
  "_070183_",
  "_070184_",
  "_070185_",
  "_070186_",
  "_070187_",
  "_070188_",
  "_070189_",
  "_070190_",
  "_070191_",
  "_070192_",
  "_070193_",
  "_070194_",
  "_070195_",
  "_070196_",
  "_070197_",
  "_070198_",
  "_070199_",
  "_070200_",
  "_070201_",
  "_070202_",
  "_070203_",
  "_070204_",
  "_070205_",
  "_070206_",
  "_070207_",
  "_070208_",
  "_070209_",
  "_070210_",
  "_070211_",
  "_070212_",
  "_070213_",
  "_070214_",
  "_070215_",
  "_070216_",
  "_070217_",
  "_070218_",
  "_070219_",
  "_070220_",
  "_070221_",
  "_070222_",
  "_070223_",
  "_070224_",
  "_070225_",
  "_070226_",
  "_070227_",
  "_070228_",
  "_070229_",
  "_070230_",
  "_070231_",
  "_070232_",
  "_070233_",
  "_070234_",
  "_070235_",
  "_070236_",
  "_070237_",
  "_070238_",
  "_070239_",
  "_070240_",
  "_070241_",
  "_070242_",
  "_070243_",
  "_070244_",
  "_070245_",
  "_070246_",
  "_070247_",
  "_070248_",
  "_070249_",
  "_070250_",
  "_070251_",
  "_070252_",
  "_070253_",
  "_070254_",
  "_070255_",
  "_070256_",
  "_070257_",
  "_070258_",
  "_070259_",
  "_070260_",
  "_070261_",
  "_070262_",
  "_070263_",
  "_070264_",
  "_070265_",
  "_070266_",
  "_070267_",
  "_070268_",
  "_070269_",
  "_070270_",
  "_070271_",
  "_070272_",
  "_070273_",
  "_070274_",
  "_070275_",
  "_070276_",
  "_070277_",
  "_070278_",
  "_070279_",
  "_070280_",
  "_070281_",
  "_070282_",
  "_070283_",
  "_070284_",
  "_070285_",
  "_070286_",
  "_070287_",
  "_070288_",
  "_070289_",
  "_070290_",
  "_070291_",
  "_070292_",
  "_070293_",
  "_070294_",
  "_070295_",
  "_070296_",
  "_070297_",
  "_070298_",
  "_070299_",
  "_070300_",
  "_070301_",
  "_070302_",
  "_070303_",
  "_070304_",
  "_070305_",
  "_070306_",
  "_070307_",
  "_070308_",
  "_070309_",
  "_070310_",
  "_070311_",
  "_070312_",
  "_070313_",
  "_070314_",
  "_070315_",
  "_070316_",
  "_070317_",
  "_070318_",
  "_070319_",
  "_070320_",
  "_070321_",
  "_070322_",
  "_070323_",
  "_070324_",
  "_070325_",
  "_070326_",
  "_070327_",
  "_070328_",
  "_070329_",
  "_070330_",
  "_070331_",
  "_070332_",
  "_070333_",
  "_070334_",
  "_070335_",
  "_070336_",
  "_070337_",
  "_070338_",
  "_070339_",
  "_070340_",
  "_070341_",
  "_070342_",
  "_070343_",
  "_070344_",
  "_070345_",
  "_070346_",
  "_070347_",
  "_070348_",
  "_070349_",
  "_070350_",
  "_070351_",
  "_070352_",
  "_070353_",
  "_070354_",
  "_070355_",
  "_070356_",
  "_070357_",
  "_070358_",
  "_070359_",
  "_070360_",
  "_070361_",
  "_070362_",
  "_070363_",
  "_070364_",
  "_070365_",
  "_070366_",
  "_070367_",
  "_070368_",
  "_070369_",
  "_070370_",
  "_070371_",
  "_070372_",
  "_070373_",
  "_070374_",
  "_070375_",
  "_070376_",
  "_070377_",
  "_070378_",
  "_070379_",
  "_070380_",
  "_070381_",
  "_070382_",
  "_070383_",
  "_070384_",
  "_070385_",
  "_070386_",
  "_070387_",
  "_070388_",
  "_070389_",
  "_070390_",
  "_070391_",
  "_070392_",
  "_070393_",
  "_070394_",
  "_070395_",
  "_070396_",
  "_070397_",
  "_070398_",
  "_070399_",
  "_070400_",
  "_070401_",
  "_070402_",
  "_070403_",
  "_070404_",
  "_070405_",
  "_070406_",
  "_070407_",
  "_070408_",
  "_070409_",
  "_070410_",
  "_070411_",
  "_070412_",
  "_070413_",
  "_070414_",
  "_070415_",
  "_070416_",
  "_070417_",
  "_070418_",
  "_070419_",
  "_070420_",
  "_070421_",
  "_070422_",
  "_070423_",
  "_070424_",
  "_070425_",
  "_070426_",
  "_070427_",
  "_070428_",
  "_070429_",
  "_070430_",
  "_070431_",
  "_070432_",
  "_070433_",
  "_070434_",
  "_070435_",
  "_070436_",
  "_070437_",
  "_070438_",
  "_070439_",
  "_070440_",
  "_070441_",
  "_070442_",
  "_070443_",
  "_070444_",
  "_070445_",
  "_070446_",
  "_070447_",
  "_070448_",
  "_070449_",
  "_070450_",
  "_070451_",
  "_070452_",
  "_070453_",
  "_070454_",
  "_070455_",
  "_070456_",
  "_070457_",
  "_070458_",
  "_070459_",
  "_070460_",
  "_070461_",
  "_070462_",
  "_070463_",
  "_070464_",
  "_070465_",
  "_070466_",
  "_070467_",
  "_070468_",
  "_070469_",
  "_070470_",
  "_070471_",
  "_070472_",
  "_070473_",
  "_070474_",
  "_070475_",
  "_070476_",
  "_070477_",
  "_070478_",
  "_070479_",
  "_070480_",
  "_070481_",
  "_070482_",
  "_070483_",
  "_070484_",
  "_070485_",
  "_070486_",
  "_070487_",
  "_070488_",
  "_070489_",
  "_070490_",
  "_070491_",
  "_070492_",
  "_070493_",
  "_070494_",
  "_070495_",
  "_070496_",
  "_070497_",
  "_070498_",
  "_070499_",
  "_070500_",
  "_070501_",
  "_070502_",
  "_070503_",
  "_070504_",
  "_070505_",
  "_070506_",
  "_070507_",
  "_070508_",
  "_070509_",
  "_070510_",
  "_070511_",
  "_070512_",
  "_070513_",
  "_070514_",
  "_070515_",
  "_070516_",
  "_070517_",
  "_070518_",
  "_070519_",
  "_070520_",
  "_070521_",
  "_070522_",
  "_070523_",
  "_070524_",
  "_070525_",
  "_070526_",
  "_070527_",
  "_070528_",
  "_070529_",
  "_070530_",
  "_070531_",
  "_070532_",
  "_070533_",
  "_070534_",
  "_070535_",
  "_070536_",
  "_070537_",
  "_070538_",
  "_070539_",
  "_070540_",
  "_070541_",
  "_070542_",
  "_070543_",
  "_070544_",
  "_070545_",
  "_070546_",
  "_070547_",
  "_070548_",
  "_070549_",
  "_070550_",
  "_070551_",
  "_070552_",
  "_070553_",
  "_070554_",
  "_070555_",
  "_070556_",
  "_070557_",
  "_070558_",
  "_070559_",
  "_070560_",
  "_070561_",
  "_070562_",
  "_070563_",
  "_070564_",
  "_070565_",
  "_070566_",
  "_070567_",
  "_070568_",
  "_070569_",
  "_070570_",
  "_070571_",
  "_070572_",
  "_070573_",
  "_070574_",
  "_070575_",
  "_070576_",
  "_070577_",
  "_070578_",
  "_070579_",
  "_070580_",
  "_070581_",
  "_070582_",
  "_070583_",
  "_070584_",
  "_070585_",
  "_070586_",
  "_070587_",
  "_070588_",
  "_070589_",
  "_070590_",
  "_070591_",
  "_070592_",
  "_070593_",
  "_070594_",
  "_070595_",
  "_070596_",
  "_070597_",
  "_070598_",
  "_070599_",
  "_070600_",
  "_070601_",
  "_070602_",
  "_070603_",
  "_070604_",
  "_070605_",
  "_070606_",
  "_070607_",
  "_070608_",
  "_070609_",
  "_070610_",
  "_070611_",
  "_070612_",
  "_070613_",
  "_070614_",
  "_070615_",
  "_070616_",
  "_070617_",
  "_070618_",
  "_070619_",
  "_070620_",
  "_070621_",
  "_070622_",
  "_070623_",
  "_070624_",
  "_070625_",
  "_070626_",
  "_070627_",
  "_070628_",
  "_070629_",
  "_070630_",
  "_070631_",
  "_070632_",
  "_070633_",
  "_070634_",
  "_070635_",
  "_070636_",
  "_070637_",
  "_070638_",
  "_070639_",
  "_070640_",
  "_070641_",
  "_070642_",
  "_070643_",
  "_070644_",
  "_070645_",
  "_070646_",
  "_070647_",
  "_070648_",
  "_070649_",
  "_070650_",
  "_070651_",
  "_070652_",
  "_070653_",
  "_070654_",
  "_070655_",
  "_070656_",
  "_070657_",
  "_070658_",
  "_070659_",
  "_070660_",
  "_070661_",
  "_070662_",
  "_070663_",
  "_070664_",
  "_070665_",
  "_070666_",
  "_070667_",
  "_070668_",
  "_070669_",
  "_070670_",
  "_070671_",
  "_070672_",
  "_070673_",
  "_070674_",
  "_070675_",
  "_070676_",
  "_070677_",
  "_070678_",
  "_070679_",
  "_070680_",
  "_070681_",
  "_070682_",
  "_070683_",
  "_070684_",
  "_070685_",
  "_070686_",
  "_070687_",
  "_070688_",
  "_070689_",
  "_070690_",
  "_070691_",
  "_070692_",
  "_070693_",
  "_070694_",
  "_070695_",
  "_070696_",
  "_070697_",
  "_070698_",
  "_070699_",
  "_070700_",
  "_070701_",
  "_070702_",
  "_070703_",
  "_070704_",
  "_070705_",
  "_070706_",
  "_070707_",
  "_070708_",
  "_070709_",
  "_070710_",
  "_070711_",
  "_070712_",
  "_070713_",
  "_070714_",
  "_070715_",
  "_070716_",
  "_070717_",
  "_070718_",
  "_070719_",
  "_070720_",
  "_070721_",
  "_070722_",
  "_070723_",
  "_070724_",
  "_070725_",
  "_070726_",
  "_070727_",
  "_070728_",
  "_070729_",
  "_070730_",
  "_070731_",
  "_070732_",
  "_070733_",
  "_070734_",
  "_070735_",
  "_070736_",
  "_070737_",
  "_070738_",
  "_070739_",
  "_070740_",
  "_070741_",
  "_070742_",
  "_070743_",
  "_070744_",
  "_070745_",
  "_070746_",
  "_070747_",
  "_070748_",
  "_070749_",
  "_070750_",
  "_070751_",
  "_070752_",
  "_070753_",
  "_070754_",
  "_070755_",
  "_070756_",
  "_070757_",
  "_070758_",
  "_070759_",
  "_070760_",
  "_070761_",
  "_070762_",
  "_070763_",
  "_070764_",
  "_070765_",
  "_070766_",
  "_070767_",
  "_070768_",
  "_070769_",
  "_070770_",
  "_070771_",
  "_070772_",
  "_070773_",
  "_070774_",
  "_070775_",
  "_070776_",
  "_070777_",
  "_070778_",
  "_070779_",
  "_070780_",
  "_070781_",
  "_070782_",
  "_070783_",
  "_070784_",
  "_070785_",
  "_070786_",
  "_070787_",
  "_070788_",
  "_070789_",
  "_070790_",
  "_070791_",
  "_070792_",
  "_070793_",
  "_070794_",
  "_070795_",
  "_070796_",
  "_070797_",
  "_070798_",
  "_070799_",
  "_070800_",
  "_070801_",
  "_070802_",
  "_070803_",
  "_070804_",
  "_070805_",
  "_070806_",
  "_070807_",
  "_070808_",
  "_070809_",
  "_070810_",
  "_070811_",
  "_070812_",
  "_070813_",
  "_070814_",
  "_070815_",
  "_070816_",
  "_070817_",
  "_070818_",
  "_070819_",
  "_070820_",
  "_070821_",
  "_070822_",
  "_070823_",
  "_070824_",
  "_070825_",
  "_070826_",
  "_070827_",
  "_070828_",
  "_070829_",
  "_070830_",
  "_070831_",
  "_070832_",
  "_070833_",
  "_070834_",
  "_070835_",
  "_070836_",
  "_070837_",
  "_070838_",
  "_070839_",
  "_070840_",
  "_070841_",
  "_070842_",
  "_070843_",
  "_070844_",
  "_070845_",
  "_070846_",
  "_070847_",
  "_070848_",
  "_070849_",
  "_070850_",
  "_070851_",
  "_070852_",
  "_070853_",
  "_070854_",
  "_070855_",
  "_070856_",
  "_070857_",
  "_070858_",
  "_070859_",
  "_070860_",
  "_070861_",
  "_070862_",
  "_070863_",
  "_070864_",
  "_070865_",
  "_070866_",
  "_070867_",
  "_070868_",
  "_070869_",
  "_070870_",
  "_070871_",
  "_070872_",
  "_070873_",
  "_070874_",
  "_070875_",
  "_070876_",
  "_070877_",
  "_070878_",
  "_070879_",
  "_070880_",
  "_070881_",
  "_070882_",
  "_070883_",
  "_070884_",
  "_070885_",
  "_070886_",
  "_070887_",
  "_070888_",
  "_070889_",
  "_070890_",
  "_070891_",
  "_070892_",
  "_070893_",
  "_070894_",
  "_070895_",
  "_070896_",
  "_070897_",
  "_070898_",
  "_070899_",
  "_070900_",
  "_070901_",
  "_070902_",
  "_070903_",
  "_070904_",
  "_070905_",
  "_070906_",
  "_070907_",
  "_070908_",
  "_070909_",
  "_070910_",
  "_070911_",
  "_070912_",
  "_070913_",
  "_070914_",
  "_070915_",
  "_070916_",
  "_070917_",
  "_070918_",
  "_073121_",
  "_075271_",
  "_075272_",
  "_075273_",
  "_075275_",
  "_075276_",
  "_075277_",
  "_075278_",
  "_075279_",
  "_075280_",
  "_075281_",
  "_075282_",
  "_075284_",
  "_075285_",
  "_075286_",
  "_075287_",
  "_075288_",
  "_075289_",
  "_075290_",
  "_075292_",
  "_075293_",
  "_075294_",
  "_075295_",
  "_075296_",
  "_075297_",
  "_075298_",
  "_075299_",
  "_075300_",
  "_076603_",
  "_083193_",
  "_083194_",
  "_083195_",
  "_083196_",
  "_083197_",
  "_083198_",
  "_083199_",
  "_083200_",
  "_083201_",
  "_083202_",
  "_083278_",
  "_083279_",
  "_083280_",
  "_083281_",
  "_083282_",
  "_083283_",
  "_083284_",
  "_083285_",
  "_083286_",
  "_083287_",
  "_083320_",
  "_083321_",
  "_083322_",
  "_083324_",
  "_083325_",
  "_083326_",
  "_083327_",
  "_083328_",
  "_083329_",
  "_083330_",
  "_083331_",
  "_083332_",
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
  "_087411_",
  "_087412_",
  "_087413_",
  "_087414_",
  "_087415_",
  "_087416_",
  "_087417_",
  "_087418_",
  "_087419_",
  "_087420_",
  "_087421_",
  "_087422_",
  "_087423_",
  "_087424_",
  "_087425_",
  "_087426_",
  "_087427_",
  "_087428_",
  "_087429_",
  "_087430_",
  "_087431_",
  "_087432_",
  "_087433_",
  "_087434_",
  "_087435_",
  "_087437_",
  "_087438_",
  "_087439_",
  "_087440_",
  "_087441_",
  "_087442_",
  "_087443_",
  "_087447_",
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
  "rebuffer14287",
  "rebuffer14300",
  "rebuffer14304",
  "rebuffer14318",
  "rebuffer14328",
  "rebuffer14329",
  "rebuffer14330",
  "rebuffer14331",
  "rebuffer14332",
  "rebuffer14578",
  "rebuffer17864",
  "rebuffer18132",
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
  "rebuffer2258",
  "rebuffer2306",
  "rebuffer2338",
  "rebuffer29312",
  "rebuffer29313",
  "rebuffer9696",
  "rebuffer9697",
  "remap25751",
  "remap25874",
  "remap25875",
  "remap26204",
  "remap26205",
  "remap26331",
  "remap26368",
  "u_checker.data7[154]$_DFF_P_",
]
# END REMOVED CELLS
