include = "signoff/fde_rx.limits.toml"
name = "fde_rx_eco2"
design = "build/eco2/design.json"
patience = 3.0

# ECO 2's build, which holds the patched RTL's netlist and the layout
[files]
synth = "build/eco2/synth/fde_rx.v"
def = "build/eco2/fde_rx/final/fde_rx.def"
gds = "build/eco2/fde_rx/final/fde_rx.gds"

# Unchanged since release 1.1
# The ECO adds, removes and reconnects gates and registers, so the netlist and logic change and the new cells and
# fill change the base layers. The clock tree keeps its buffers, places and nets, and gains the new registers as
# sinks on existing leaf nets. The placement keeps every cell of release 1.1 where it stood, except the cells that
# the ECO removes and the few that timing repair resizes or that its legalization shifts within their rows.
[frozen]
start = "build/eco1/fde_rx/final/fde_rx.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# make eco2-frozen-except writes the list below from the stage's cell report, and make check-eco2-frozen-except,
# part of make eco2-signoff, fails when the two differ.
except = [
  # New registers, which join the clock tree as sinks of existing leaf nets
  "u_eq.done_reacquire$_SDFF_PP0_", "u_eq.reacquire_pending$_SDFF_PP0_", "u_wu.age_a\\[0\\]$_SDFFE_PP0P_", "u_wu.age_a\\[1\\]$_SDFFE_PP0P_",
  "u_wu.age_b\\[0\\]$_SDFFE_PP0P_", "u_wu.age_b\\[1\\]$_SDFFE_PP0P_", "u_wu.common_a\\[0\\]$_SDFFE_PP0P_", "u_wu.common_a\\[1\\]$_SDFFE_PP0P_",
  "u_wu.halves\\[0\\]$_DFFE_PP_", "u_wu.halves\\[1\\]$_DFFE_PP_", "u_wu.halves\\[2\\]$_DFFE_PP_", "u_wu.halves\\[3\\]$_DFFE_PP_",
  "u_wu.hold_check$_DFFE_PP_", "u_wu.loop_blocks\\[0\\]$_SDFFE_PP0P_", "u_wu.loop_blocks\\[1\\]$_SDFFE_PP0P_", "u_wu.loop_blocks\\[2\\]$_SDFFE_PP0P_",
  "u_wu.loop_blocks\\[3\\]$_SDFFE_PP0P_", "u_wu.loop_freq\\[0\\]$_SDFFE_PP0P_", "u_wu.loop_freq\\[10\\]$_SDFFE_PP0P_", "u_wu.loop_freq\\[11\\]$_SDFFE_PP0P_",
  "u_wu.loop_freq\\[12\\]$_SDFFE_PP0P_", "u_wu.loop_freq\\[13\\]$_SDFFE_PP0P_", "u_wu.loop_freq\\[14\\]$_SDFFE_PP0P_", "u_wu.loop_freq\\[1\\]$_SDFFE_PP0P_",
  "u_wu.loop_freq\\[2\\]$_SDFFE_PP0P_", "u_wu.loop_freq\\[3\\]$_SDFFE_PP0P_", "u_wu.loop_freq\\[4\\]$_SDFFE_PP0P_", "u_wu.loop_freq\\[5\\]$_SDFFE_PP0P_",
  "u_wu.loop_freq\\[6\\]$_SDFFE_PP0P_", "u_wu.loop_freq\\[7\\]$_SDFFE_PP0P_", "u_wu.loop_freq\\[8\\]$_SDFFE_PP0P_", "u_wu.loop_freq\\[9\\]$_SDFFE_PP0P_",
  "u_wu.loop_ref\\[10\\]$_SDFFE_PP0P_", "u_wu.loop_ref\\[11\\]$_SDFFE_PP0P_", "u_wu.loop_ref\\[12\\]$_SDFFE_PP0P_", "u_wu.loop_ref\\[13\\]$_SDFFE_PP0P_",
  "u_wu.loop_ref\\[14\\]$_SDFFE_PP0P_", "u_wu.loop_ref\\[15\\]$_SDFFE_PP0P_", "u_wu.loop_ref\\[16\\]$_SDFFE_PP0P_", "u_wu.loop_ref\\[17\\]$_SDFFE_PP0P_",
  "u_wu.loop_ref\\[18\\]$_SDFFE_PP0P_", "u_wu.loop_ref\\[19\\]$_SDFFE_PP0P_", "u_wu.loop_ref\\[20\\]$_SDFFE_PP0P_", "u_wu.loop_ref\\[21\\]$_SDFFE_PP0P_",
  "u_wu.loop_ref\\[22\\]$_SDFFE_PP0P_", "u_wu.loop_ref\\[23\\]$_SDFFE_PP0P_", "u_wu.loop_ref\\[9\\]$_SDFFE_PP0P_", "u_wu.pair\\[68\\]$_DFFE_PP_",
  "u_wu.quarters\\[0\\]$_DFFE_PP_", "u_wu.quarters\\[1\\]$_DFFE_PP_", "u_wu.quarters\\[2\\]$_DFFE_PP_", "u_wu.quarters\\[3\\]$_DFFE_PP_",
  "u_wu.quarters\\[4\\]$_DFFE_PP_", "u_wu.reacquire$_SDFFE_PP0P_", "u_wu.reacquire_pending$_SDFFE_PP0P_", "u_wu.sample_held$_SDFFE_PP0P_",
  "u_wu.spare\\[68\\]$_DFFE_PP_", "u_wu.stage_check\\[1\\]$_DFF_P_", "u_wu.stage_check\\[2\\]$_DFF_P_", "u_wu.stage_check\\[3\\]$_DFF_P_",
  "u_wu.stage_check\\[4\\]$_DFF_P_", "u_wu.stage_check\\[5\\]$_DFF_P_", "u_wu.stage_check\\[6\\]$_DFF_P_", "u_wu.tight_a$_SDFFE_PP0P_",
  "u_wu.turns\\[0\\]\\[0\\]$_DFFE_PP_", "u_wu.turns\\[0\\]\\[1\\]$_DFFE_PP_", "u_wu.turns\\[0\\]\\[2\\]$_DFFE_PP_", "u_wu.turns\\[0\\]\\[3\\]$_DFFE_PP_",
  "u_wu.turns\\[0\\]\\[4\\]$_DFFE_PP_", "u_wu.turns\\[0\\]\\[5\\]$_DFFE_PP_", "u_wu.turns\\[0\\]\\[6\\]$_DFFE_PP_", "u_wu.turns\\[0\\]\\[7\\]$_DFFE_PP_",
  "u_wu.turns\\[1\\]\\[0\\]$_DFFE_PP_", "u_wu.turns\\[1\\]\\[1\\]$_DFFE_PP_", "u_wu.turns\\[1\\]\\[2\\]$_DFFE_PP_", "u_wu.turns\\[1\\]\\[3\\]$_DFFE_PP_",
  "u_wu.turns\\[1\\]\\[4\\]$_DFFE_PP_", "u_wu.turns\\[1\\]\\[5\\]$_DFFE_PP_", "u_wu.turns\\[1\\]\\[6\\]$_DFFE_PP_", "u_wu.turns\\[1\\]\\[7\\]$_DFFE_PP_",
  "u_wu.turns\\[2\\]\\[0\\]$_DFFE_PP_", "u_wu.turns\\[2\\]\\[1\\]$_DFFE_PP_", "u_wu.turns\\[2\\]\\[2\\]$_DFFE_PP_", "u_wu.turns\\[2\\]\\[3\\]$_DFFE_PP_",
  "u_wu.turns\\[2\\]\\[4\\]$_DFFE_PP_", "u_wu.turns\\[2\\]\\[5\\]$_DFFE_PP_", "u_wu.turns\\[2\\]\\[6\\]$_DFFE_PP_", "u_wu.turns\\[2\\]\\[7\\]$_DFFE_PP_",
  "u_wu.turns\\[3\\]\\[0\\]$_DFFE_PP_", "u_wu.turns\\[3\\]\\[1\\]$_DFFE_PP_", "u_wu.turns\\[3\\]\\[2\\]$_DFFE_PP_", "u_wu.turns\\[3\\]\\[3\\]$_DFFE_PP_",
  "u_wu.turns\\[3\\]\\[4\\]$_DFFE_PP_", "u_wu.turns\\[3\\]\\[5\\]$_DFFE_PP_", "u_wu.turns\\[3\\]\\[6\\]$_DFFE_PP_", "u_wu.turns\\[3\\]\\[7\\]$_DFFE_PP_",
  "u_wu.turns_differ$_SDFFE_PP0P_", "u_wu.turns_tight$_SDFFE_PP0P_", "u_wu.turns_wide$_SDFFE_PP0P_", "u_wu.u_bin_even.outlier_half$_DFF_P_",
  "u_wu.u_bin_even.outlier_quarter$_DFF_P_", "u_wu.u_bin_even.turn\\[0\\]$_DFF_P_", "u_wu.u_bin_even.turn\\[1\\]$_DFF_P_", "u_wu.u_bin_odd.outlier_half$_DFF_P_",
  "u_wu.u_bin_odd.outlier_quarter$_DFF_P_", "u_wu.u_bin_odd.turn\\[0\\]$_DFF_P_", "u_wu.u_bin_odd.turn\\[1\\]$_DFF_P_", "u_wu.wide_a$_SDFFE_PP0P_",
  # Release 1.1 cells that the ECO removes: the logic that the patched netlist no longer has, with its repair buffers
  "_063549_", "_063578_", "_064159_", "_064759_",
  "_064760_", "_064761_", "_064762_", "_064763_",
  "_064764_", "_064765_", "_064766_", "_064767_",
  "_064768_", "_064769_", "_064770_", "_064771_",
  "_065205_", "_065442_", "_065450_", "_067907_",
  "_067918_", "_067919_", "_069179_", "_069660_",
  "_069663_", "_069664_", "_069665_", "_069666_",
  "_069667_", "_069668_", "_069669_", "_069670_",
  "_069671_", "_069672_", "_069673_", "_069674_",
  "_069675_", "_069676_", "_069677_", "_069678_",
  "_069679_", "_069680_", "_069835_", "_069836_",
  "_069837_", "_069838_", "_069839_", "_069840_",
  "_069841_", "_069842_", "_069843_", "_069844_",
  "_069845_", "_069846_", "_069847_", "_069848_",
  "_069849_", "_069850_", "_069851_", "_069852_",
  "_069853_", "_069854_", "_069855_", "_070235_",
  "_070456_", "_072519_", "_077607_", "_077608_",
  "_077609_", "_077610_", "_077632_", "_077633_",
  "_077634_", "_077635_", "_077636_", "_077637_",
  "_077837_", "_077838_", "_077839_", "_077840_",
  "_077841_", "_077847_", "_077848_", "_078014_",
  "_078075_", "_078080_", "_078081_", "_078082_",
  "_078083_", "_078084_", "_078085_", "_078086_",
  "_078098_", "_078099_", "_078100_", "_078101_",
  "_078130_", "_078131_", "_078132_", "_078133_",
  "_078134_", "_078135_", "_078136_", "_078137_",
  "_078138_", "_078139_", "_078140_", "_078141_",
  "_078151_", "_078152_", "_078153_", "_078154_",
  "_078155_", "_078156_", "_078157_", "_078158_",
  "_078159_", "_078160_", "_078161_", "_078466_",
  "_078467_", "_078468_", "_079195_", "_079357_",
  "_079358_", "_079359_", "_079360_", "_079361_",
  "_079362_", "_079363_", "_079364_", "_079365_",
  "_079366_", "_079367_", "_079368_", "_079369_",
  "_079370_", "_079371_", "_079372_", "_079373_",
  "_079374_", "_079375_", "_079376_", "_079377_",
  "_079869_", "_079870_", "_079873_", "_079874_",
  "_079896_", "_079897_", "_079898_", "_079899_",
  "_079900_", "_079901_", "_079902_", "_079903_",
  "_079904_", "_079905_", "_079906_", "_079907_",
  "_079908_", "_079909_", "_079910_", "_079911_",
  "_079912_", "_079913_", "_079914_", "_079915_",
  "_079916_", "_079917_", "_079918_", "_079919_",
  "_079920_", "_079921_", "_079922_", "_080229_",
  "_080230_", "_080231_", "_080232_", "_080233_",
  "_080234_", "_080331_", "_080332_", "_080333_",
  "_080359_", "_080414_", "_080415_", "_080416_",
  "_080417_", "_080541_", "_080542_", "_080545_",
  "_080548_", "_080549_", "_080550_", "_080551_",
  "_080552_", "_080553_", "_080554_", "_080555_",
  "_080556_", "_080557_", "_080558_", "_080559_",
  "_080560_", "_080589_", "_080590_", "_080591_",
  "_080592_", "_080593_", "_080594_", "_080595_",
  "_080596_", "_080597_", "_080598_", "_080599_",
  "_080600_", "_080601_", "_080602_", "_080603_",
  "_080604_", "_080605_", "_080606_", "_080607_",
  "_080608_", "_080609_", "_080610_", "_080611_",
  "_080612_", "_080613_", "_080614_", "_080642_",
  "_080647_", "_080742_", "_080784_", "_080785_",
  "_080848_", "_080849_", "_080850_", "_080851_",
  "_080852_", "_080853_", "_080854_", "_080855_",
  "_080856_", "_080857_", "_080858_", "_080859_",
  "_080860_", "_080861_", "_080862_", "_080863_",
  "_080864_", "_080867_", "_080868_", "_080869_",
  "_081262_", "_082231_", "_082232_", "_082233_",
  "_082248_", "_082249_", "_082250_", "_082251_",
  "_088616_", "_088689_", "_088690_", "_088691_",
  "_088692_", "_088693_", "_088694_", "_088695_",
  "_089120_", "_089121_", "_089122_", "_089123_",
  "_089124_", "_089125_", "_089126_", "_089127_",
  "_089128_", "_089129_", "_089130_", "_089131_",
  "_089158_", "_089170_", "_089171_", "_089172_",
  "_089173_", "_089174_", "_089175_", "_089176_",
  "_089177_", "_089178_", "_089179_", "_089180_",
  "_089181_", "_089786_", "_089787_", "_089788_",
  "_089789_", "_090408_", "_090409_", "_090410_",
  "_090411_", "_090418_", "_090455_", "_090456_",
  "_090457_", "_090458_", "_090484_", "_090485_",
  "_090486_", "_090487_", "_090488_", "_090489_",
  "_090490_", "_090491_", "_090492_", "_090493_",
  "_090494_", "_090495_", "_090496_", "_090497_",
  "_090498_", "_090499_", "_090500_", "_090501_",
  "_090502_", "_090503_", "_090504_", "_090505_",
  "_090506_", "_090507_", "_090508_", "_090509_",
  "_090510_", "_090511_", "_090512_", "_090513_",
  "_090514_", "_090515_", "_090516_", "_090517_",
  "_090518_", "_090519_", "_090520_", "_090521_",
  "_090522_", "_090523_", "_090524_", "_090525_",
  "_090526_", "_090527_", "_090528_", "_090529_",
  "_090530_", "_090531_", "_090532_", "_090533_",
  "_090534_", "_090535_", "_090536_", "_090537_",
  "_090538_", "_090539_", "_090540_", "_090541_",
  "_090542_", "_090543_", "_090544_", "_090545_",
  "_090546_", "_090547_", "_090548_", "_090549_",
  "_090550_", "_090551_", "_090552_", "_090553_",
  "_090554_", "_090556_", "_090558_", "_090559_",
  "_090560_", "_090561_", "_090562_", "_090563_",
  "_090564_", "_090565_", "_090566_", "_090567_",
  "_090568_", "_090569_", "_090570_", "_090571_",
  "_090572_", "_090573_", "_090574_", "_090575_",
  "_090576_", "_090577_", "_090578_", "_090579_",
  "_090580_", "_090581_", "_090582_", "_090583_",
  "_090584_", "_090585_", "_090586_", "_090587_",
  "_090588_", "_090593_", "_090594_", "_090596_",
  "_090601_", "_090602_", "_090612_", "_090616_",
  "_090696_", "_090697_", "_090698_", "_090699_",
  "_090700_", "_090701_", "_090702_", "_090703_",
  "_090704_", "_090705_", "_090706_", "_090707_",
  "_090708_", "_090709_", "_090710_", "_090711_",
  "_090712_", "_090713_", "_090714_", "_090715_",
  "_090716_", "_090717_", "_090718_", "_090719_",
  "_090720_", "_090721_", "_090750_", "_090751_",
  "_090752_", "_090761_", "_090771_", "_090774_",
  "_090781_", "_090787_", "_090789_", "_090799_",
  "_090800_", "_090801_", "_090802_", "_090803_",
  "_090804_", "_090805_", "_090810_", "_090811_",
  "_090812_", "_090814_", "_090815_", "_090816_",
  "_090870_", "_090871_", "_090874_", "_090875_",
  "_090876_", "_090881_", "_090882_", "_090885_",
  "_090887_", "_090888_", "_090889_", "_090892_",
  "_090894_", "_090895_", "_090899_", "_090900_",
  "_090902_", "_090903_", "_090904_", "_090905_",
  "_090906_", "_090909_", "_090910_", "_091285_",
  "_096433_", "_096434_", "_096436_", "_096437_",
  "_096439_", "_096440_", "_096442_", "_096443_",
  "_096444_", "_096445_", "_096446_", "_096448_",
  "_096449_", "_096453_", "_096454_", "_096455_",
  "_096457_", "_096458_", "_096460_", "_096461_",
  "_096462_", "_096463_", "_096464_", "_096551_",
  "_096552_", "_096553_", "_096554_", "_096555_",
  "_096556_", "_096557_", "_096558_", "_096559_",
  "_096560_", "_096561_", "_096562_", "_096563_",
  "_096564_", "_096565_", "_096566_", "_096567_",
  "_096568_", "_096569_", "_096570_", "_096572_",
  "_096573_", "_096575_", "_096576_", "_096578_",
  "_096579_", "_096580_", "_096581_", "_096584_",
  "_096585_", "_096586_", "_096588_", "_096589_",
  "_096590_", "_096592_", "_096593_", "_096595_",
  "_096596_", "_096597_", "_096598_", "_096602_",
  "_096603_", "_096604_", "_096605_", "_096607_",
  "_096608_", "_097582_", "_097583_", "_097585_",
  "_097586_", "_097587_", "_097588_", "_097589_",
  "_097591_", "_097592_", "_097593_", "_097601_",
  "_097602_", "_097607_", "_097608_", "_097609_",
  "_097695_", "_097696_", "_097697_", "_097718_",
  "_097719_", "_097720_", "_097721_", "_097722_",
  "_097723_", "_097725_", "_097726_", "_097727_",
  "_097728_", "_097730_", "_097731_", "_097732_",
  "_097734_", "_097735_", "_097736_", "_097737_",
  "_097738_", "_097740_", "_097741_", "_097742_",
  "_097743_", "_097744_", "_097745_", "_097793_",
  "_097794_", "_097795_", "_097796_", "_097810_",
  "_098073_", "_098082_", "_098520_", "_098521_",
  "_098523_", "_098524_", "_098659_", "_099290_",
  "_099291_", "_099292_", "_099403_", "_099455_",
  "_099456_", "_099468_", "_099469_", "_099470_",
  "_099482_", "_099483_", "_099484_", "_099911_",
  "_103451_", "_103452_", "_103470_", "_103496_",
  "_103498_", "_103501_", "_103579_", "_103618_",
  "_103621_", "_103629_", "_103951_", "_103952_",
  "_103953_", "_103954_", "_103955_", "_103956_",
  "_103957_", "_103958_", "_103959_", "_103964_",
  "_103965_", "_103966_", "_103967_", "_103968_",
  "_103969_", "_103970_", "_103971_", "_104009_",
  "_104840_", "_105439_", "_105440_", "_105441_",
  "_106473_", "_106475_", "_106476_", "_106477_",
  "_106478_", "_106479_", "_106480_", "_106481_",
  "_106619_", "_106621_", "_106622_", "_106623_",
  "_106624_", "_106625_", "_106628_", "_106629_",
  "_106630_", "_106631_", "_106632_", "_106633_",
  "_106634_", "_107256_", "_107257_", "hold11583",
  "hold12452", "hold13787", "hold15100", "hold8667",
  "hold9844", "rebuffer1075", "rebuffer1076", "rebuffer1094",
  "rebuffer1095", "rebuffer1096", "rebuffer1174", "rebuffer1257",
  "rebuffer1264", "rebuffer1265", "rebuffer1292", "rebuffer1345",
  "rebuffer228", "rebuffer229", "rebuffer230", "rebuffer2607",
  "rebuffer2916", "rebuffer2917", "rebuffer3003", "rebuffer5292",
  "rebuffer5295", "remap4786", "remap5859", "remap5860",
  "remap5861", "remap5876", "remap5877", "u_wu.loop_blocks\\[0\\]$_SDFF_PP0_",
  "u_wu.loop_blocks\\[1\\]$_SDFF_PP0_", "u_wu.loop_blocks\\[2\\]$_SDFF_PP0_", "u_wu.loop_blocks\\[3\\]$_SDFF_PP0_", "u_wu.loop_freq\\[0\\]$_SDFF_PP0_",
  "u_wu.loop_freq\\[10\\]$_SDFF_PP0_", "u_wu.loop_freq\\[11\\]$_SDFF_PP0_", "u_wu.loop_freq\\[12\\]$_SDFF_PP0_", "u_wu.loop_freq\\[13\\]$_SDFF_PP0_",
  "u_wu.loop_freq\\[14\\]$_SDFF_PP0_", "u_wu.loop_freq\\[1\\]$_SDFF_PP0_", "u_wu.loop_freq\\[2\\]$_SDFF_PP0_", "u_wu.loop_freq\\[3\\]$_SDFF_PP0_",
  "u_wu.loop_freq\\[4\\]$_SDFF_PP0_", "u_wu.loop_freq\\[5\\]$_SDFF_PP0_", "u_wu.loop_freq\\[6\\]$_SDFF_PP0_", "u_wu.loop_freq\\[7\\]$_SDFF_PP0_",
  "u_wu.loop_freq\\[8\\]$_SDFF_PP0_", "u_wu.loop_freq\\[9\\]$_SDFF_PP0_", "u_wu.loop_ref\\[10\\]$_SDFF_PP0_", "u_wu.loop_ref\\[11\\]$_SDFF_PP0_",
  "u_wu.loop_ref\\[12\\]$_SDFF_PP0_", "u_wu.loop_ref\\[13\\]$_SDFF_PP0_", "u_wu.loop_ref\\[14\\]$_SDFF_PP0_", "u_wu.loop_ref\\[15\\]$_SDFF_PP0_",
  "u_wu.loop_ref\\[16\\]$_SDFF_PP0_", "u_wu.loop_ref\\[17\\]$_SDFF_PP0_", "u_wu.loop_ref\\[18\\]$_SDFF_PP0_", "u_wu.loop_ref\\[19\\]$_SDFF_PP0_",
  "u_wu.loop_ref\\[20\\]$_SDFF_PP0_", "u_wu.loop_ref\\[21\\]$_SDFF_PP0_", "u_wu.loop_ref\\[22\\]$_SDFF_PP0_", "u_wu.loop_ref\\[23\\]$_SDFF_PP0_",
  "u_wu.loop_ref\\[9\\]$_SDFF_PP0_", "u_wu.seen_a$_SDFFE_PP0P_", "u_wu.seen_b$_SDFFE_PP0P_",
  # Release 1.1 cells that the ECO moved
  "_080837_",
]
reason = "netlist, logic and base_layers change by the functional ECO itself; clock_tree excepts the new registers, which join existing leaf nets; placement excepts the cells of release 1.1 that the ECO removes, resizes or shifts"

# Supply feed points for the static drop, as in releases 1.0 and 1.1
[power]
sources.VDD = [["M9", 9.08, 31.1], ["M9", 9.08, 91.2], ["M9", 29.08, 31.1], ["M9", 29.08, 91.2], ["M9", 49.08, 31.1], ["M9", 49.08, 91.2], ["M9", 69.08, 31.1], ["M9", 69.08, 91.2], ["M9", 89.08, 31.1], ["M9", 89.08, 91.2], ["M9", 109.08, 31.1], ["M9", 109.08, 91.2], ["M9", 129.08, 31.1], ["M9", 129.08, 91.2], ["M9", 149.08, 31.1], ["M9", 149.08, 91.2], ["M9", 169.08, 31.1], ["M9", 169.08, 91.2], ["M9", 189.08, 31.1], ["M9", 189.08, 91.2]]
sources.VSS = [["M9", 4.08, 31.1], ["M9", 4.08, 91.2], ["M9", 24.08, 31.1], ["M9", 24.08, 91.2], ["M9", 44.08, 31.1], ["M9", 44.08, 91.2], ["M9", 64.08, 31.1], ["M9", 64.08, 91.2], ["M9", 84.08, 31.1], ["M9", 84.08, 91.2], ["M9", 104.08, 31.1], ["M9", 104.08, 91.2], ["M9", 124.08, 31.1], ["M9", 124.08, 91.2], ["M9", 144.08, 31.1], ["M9", 144.08, 91.2], ["M9", 164.08, 31.1], ["M9", 164.08, 91.2], ["M9", 184.08, 31.1], ["M9", 184.08, 91.2]]

[[mode]]
name = "func"
sdc = ["constraints/fde_rx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fde_rx_shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added after synthesis, the ECO's new registers included"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst.u_core_sync.first"]
modes = ["func"]
reason = "the core reset input is asynchronous and enters through its two-flop synchronizer in clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_rst.u_ring_sync.first"]
modes = ["func"]
reason = "the ring reset input is asynchronous and enters through its two-flop synchronizer in clk_ring"

[[crossing]]
scheme = "reset"
from = ["u_rst.rst_core"]
modes = ["func"]
reason = "the registered core reset reaches the ring node only through u_ring.u_core_reset_sync, so that the node can answer an access with a reset status"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_node.req", "u_ring.u_core_port.ack"]
reason = "four-phase level request and acknowledge of the ring handshake, each through a sync_2ff in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.req_write", "u_ring.u_node.req_address", "u_ring.u_node.req_data"]
to = ["u_ring.u_core_port.access_write", "u_ring.u_core_port.access_address", "u_ring.u_core_port.access_data"]
reason = "the request fields are held while req is high, and the core port loads them only in IDLE with the synchronized request high"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_core_port.answer_data", "u_ring.u_core_port.answer_address_error"]
to = ["u_ring.u_node.answer_word", "u_ring.u_node.answer_status"]
reason = "the answer is held while ack is high, and the ring node loads it only with req high and the synchronized acknowledge high"

# Outline, fixed at RTL freeze
[[goal]]
figure = "die_width_um"
min = 194.615
max = 194.617

[[goal]]
figure = "die_height_um"
min = 122.309
max = 122.311

[[goal]]
figure = "core_width_um"
min = 192.455
max = 192.457

[[goal]]
figure = "core_height_um"
min = 120.149
max = 120.151


# Size of the ECO
# The stage added 1,965 cells (108 of them registers), removed 751 and resized 12 on the patched netlist, and
# routed about 3,900 nets again. The bounds leave about 20% above that. Repair legalizes a resized cell within its
# row and may shift a neighbour by a site, so up to 10 cells may move, as in ECO 1. The floor of added cells is the
# 108 new registers.
[[goal]]
figure = "cells_added"
min = 108
max = 2400

[[goal]]
figure = "cells_removed"
min = 0
max = 900

[[goal]]
figure = "cells_moved"
min = 0
max = 10

[[goal]]
figure = "nets_rerouted"
min = 1
max = 4800

# Faults of ECO 2
# Each patch plants its fault in the patched copy, after ECO 1's and ECO 2's patches. The first seven are release
# 1.0's and ECO 1's faults, the last three ECO 2's own.
# Crossings reads the final layout, so its fault runs ECO 2's synthesis, difference and stage on release 1.1's
# database. The -o options keep make from rebuilding ECO 1 and release 1.0 in the copy, which holds only the files
# that needs names.
[[fault]]
patch = "tests/cases/faults/eco2/hold_every_cycle.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco2/pilot_b_no_advance.patch"
fails = "bench:run/test=cfo,then=qam256_cfo"

[[fault]]
patch = "tests/cases/faults/eco2/ring_request_unsynchronized.patch"
build = "make eco2-final -o build/eco1/fde_rx/6_final.odb -o build/eco1/synth/fde_rx.v"
needs = ["build/eco1/fde_rx/6_final.odb", "build/eco1/fde_rx/final/fde_rx.v", "build/eco1/synth/fde_rx.v"]
fails = "crossings"

[[fault]]
patch = "tests/cases/faults/eco2/prof_phase_from_qtr.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco2/ring_request_over_reset.patch"
fails = "bench:run/test=ring"

[[fault]]
patch = "tests/cases/faults/eco2/outlier_limits_swapped.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco2/integrator_unlimited_behind_q.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco2/reacquire_never_reported.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco2/refresh_count_held_at_1.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco2/integrator_kept_after_reacquire.patch"
fails = "bench"
