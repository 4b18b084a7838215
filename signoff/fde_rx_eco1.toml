include = "signoff/fde_rx.limits.toml"
name = "fde_rx_eco1"
design = "$eco/design.json"
patience = 3.0

# The ECO's build, which holds the patched RTL's netlist, the design description and the layout
[vars]
eco = "build/eco1"

[files]
synth = "$eco/synth/fde_rx.v"
def = "$eco/fde_rx/final/fde_rx.def"
gds = "$eco/fde_rx/final/fde_rx.gds"

# Unchanged since release 1.0
# The ECO adds, removes and reconnects gates and registers, so the netlist and logic change and the new cells and
# fill change the base layers. The clock tree keeps its buffers, places and nets, and gains the new registers as
# sinks on existing leaf nets. The placement keeps every release cell where it stood, except the cells that the
# ECO removes and the few release cells that timing repair resizes, which legalization may shift within their rows.
[frozen]
start = "build/fde_rx/final/fde_rx.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The list below is written by scripts/eco_frozen_except.py from the ECO stage's cell report
# (build/eco1/fde_rx/reports/eco1_cells.tsv): make eco1-frozen-except writes it, and make check-eco1-frozen-except,
# part of make eco1-signoff, fails when it differs from the report. It holds 124 new registers and 590 removed cells.
except = [
  # New registers, which join the clock tree as sinks of existing leaf nets
  "u_pl.g_lane\\[0\\].u_detector.error_full\\[0\\]$_SDFF_PP0_", "u_pl.g_lane\\[0\\].u_detector.error_full\\[10\\]$_SDFF_PP0_", "u_pl.g_lane\\[0\\].u_detector.error_full\\[11\\]$_SDFF_PP0_", "u_pl.g_lane\\[0\\].u_detector.error_full\\[12\\]$_SDFF_PP0_",
  "u_pl.g_lane\\[0\\].u_detector.error_full\\[13\\]$_SDFF_PP0_", "u_pl.g_lane\\[0\\].u_detector.error_full\\[14\\]$_SDFF_PP0_", "u_pl.g_lane\\[0\\].u_detector.error_full\\[15\\]$_SDFF_PP0_", "u_pl.g_lane\\[0\\].u_detector.error_full\\[16\\]$_SDFF_PP0_",
  "u_pl.g_lane\\[0\\].u_detector.error_full\\[17\\]$_SDFF_PP0_", "u_pl.g_lane\\[0\\].u_detector.error_full\\[18\\]$_SDFF_PP0_", "u_pl.g_lane\\[0\\].u_detector.error_full\\[1\\]$_SDFF_PP0_", "u_pl.g_lane\\[0\\].u_detector.error_full\\[2\\]$_SDFF_PP0_",
  "u_pl.g_lane\\[0\\].u_detector.error_full\\[3\\]$_SDFF_PP0_", "u_pl.g_lane\\[0\\].u_detector.error_full\\[4\\]$_SDFF_PP0_", "u_pl.g_lane\\[0\\].u_detector.error_full\\[5\\]$_SDFF_PP0_", "u_pl.g_lane\\[0\\].u_detector.error_full\\[6\\]$_SDFF_PP0_",
  "u_pl.g_lane\\[0\\].u_detector.error_full\\[7\\]$_SDFF_PP0_", "u_pl.g_lane\\[0\\].u_detector.error_full\\[8\\]$_SDFF_PP0_", "u_pl.g_lane\\[0\\].u_detector.error_full\\[9\\]$_SDFF_PP0_", "u_pl.g_lane\\[1\\].u_detector.error_full\\[0\\]$_SDFF_PP0_",
  "u_pl.g_lane\\[1\\].u_detector.error_full\\[10\\]$_SDFF_PP0_", "u_pl.g_lane\\[1\\].u_detector.error_full\\[11\\]$_SDFF_PP0_", "u_pl.g_lane\\[1\\].u_detector.error_full\\[12\\]$_SDFF_PP0_", "u_pl.g_lane\\[1\\].u_detector.error_full\\[13\\]$_SDFF_PP0_",
  "u_pl.g_lane\\[1\\].u_detector.error_full\\[14\\]$_SDFF_PP0_", "u_pl.g_lane\\[1\\].u_detector.error_full\\[15\\]$_SDFF_PP0_", "u_pl.g_lane\\[1\\].u_detector.error_full\\[16\\]$_SDFF_PP0_", "u_pl.g_lane\\[1\\].u_detector.error_full\\[17\\]$_SDFF_PP0_",
  "u_pl.g_lane\\[1\\].u_detector.error_full\\[18\\]$_SDFF_PP0_", "u_pl.g_lane\\[1\\].u_detector.error_full\\[1\\]$_SDFF_PP0_", "u_pl.g_lane\\[1\\].u_detector.error_full\\[2\\]$_SDFF_PP0_", "u_pl.g_lane\\[1\\].u_detector.error_full\\[3\\]$_SDFF_PP0_",
  "u_pl.g_lane\\[1\\].u_detector.error_full\\[4\\]$_SDFF_PP0_", "u_pl.g_lane\\[1\\].u_detector.error_full\\[5\\]$_SDFF_PP0_", "u_pl.g_lane\\[1\\].u_detector.error_full\\[6\\]$_SDFF_PP0_", "u_pl.g_lane\\[1\\].u_detector.error_full\\[7\\]$_SDFF_PP0_",
  "u_pl.g_lane\\[1\\].u_detector.error_full\\[8\\]$_SDFF_PP0_", "u_pl.g_lane\\[1\\].u_detector.error_full\\[9\\]$_SDFF_PP0_", "u_wu.est_write_even$_SDFF_PP0_", "u_wu.est_write_odd$_SDFF_PP0_",
  "u_wu.lagged_full_a$_SDFFE_PP0P_", "u_wu.lagged_full_b$_SDFFE_PP0P_", "u_wu.lagged_half$_SDFFE_PP0P_", "u_wu.lagged_on$_SDFFE_PP0P_",
  "u_wu.latest_snr\\[5\\]$_SDFFE_PP0P_", "u_wu.latest_snr\\[6\\]$_SDFFE_PP0P_", "u_wu.latest_snr\\[7\\]$_SDFFE_PP0P_", "u_wu.latest_sum\\[0\\]$_SDFFE_PP0P_",
  "u_wu.latest_sum\\[10\\]$_SDFFE_PP0P_", "u_wu.latest_sum\\[11\\]$_SDFFE_PP0P_", "u_wu.latest_sum\\[12\\]$_SDFFE_PP0P_", "u_wu.latest_sum\\[13\\]$_SDFFE_PP0P_",
  "u_wu.latest_sum\\[14\\]$_SDFFE_PP0P_", "u_wu.latest_sum\\[15\\]$_SDFFE_PP0P_", "u_wu.latest_sum\\[16\\]$_SDFFE_PP0P_", "u_wu.latest_sum\\[1\\]$_SDFFE_PP0P_",
  "u_wu.latest_sum\\[2\\]$_SDFFE_PP0P_", "u_wu.latest_sum\\[3\\]$_SDFFE_PP0P_", "u_wu.latest_sum\\[4\\]$_SDFFE_PP0P_", "u_wu.latest_sum\\[5\\]$_SDFFE_PP0P_",
  "u_wu.latest_sum\\[6\\]$_SDFFE_PP0P_", "u_wu.latest_sum\\[7\\]$_SDFFE_PP0P_", "u_wu.latest_sum\\[8\\]$_SDFFE_PP0P_", "u_wu.latest_sum\\[9\\]$_SDFFE_PP0P_",
  "u_wu.rejections\\[0\\]$_DFFE_PP_", "u_wu.rejections\\[1\\]$_DFFE_PP_", "u_wu.rejections\\[2\\]$_DFFE_PP_", "u_wu.rejections\\[3\\]$_DFFE_PP_",
  "u_wu.snr_write_even$_SDFF_PP0_", "u_wu.snr_write_odd$_SDFF_PP0_", "u_wu.streak_a\\[0\\]$_SDFFE_PP0P_", "u_wu.streak_a\\[1\\]$_SDFFE_PP0P_",
  "u_wu.streak_b\\[0\\]$_SDFFE_PP0P_", "u_wu.streak_b\\[1\\]$_SDFFE_PP0P_", "u_wu.test_held$_SDFFE_PP0P_", "u_wu.test_held_half$_SDFFE_PP0P_",
  "u_wu.u_bin_even.est_reject$_DFF_P_", "u_wu.u_bin_even.hist5\\[56\\]$_DFF_P_", "u_wu.u_bin_even.hist5\\[57\\]$_DFF_P_", "u_wu.u_bin_even.hist5\\[58\\]$_DFF_P_",
  "u_wu.u_bin_even.hist5\\[59\\]$_DFF_P_", "u_wu.u_bin_even.hist5\\[60\\]$_DFF_P_", "u_wu.u_bin_even.hist5\\[61\\]$_DFF_P_", "u_wu.u_bin_even.hist5\\[62\\]$_DFF_P_",
  "u_wu.u_bin_even.hist5\\[63\\]$_DFF_P_", "u_wu.u_bin_even.hist_reject$_DFF_P_", "u_wu.u_bin_even.reject3$_DFF_P_", "u_wu.u_bin_even.reject5$_DFF_P_",
  "u_wu.u_bin_even.snr_new\\[0\\]$_DFF_P_", "u_wu.u_bin_even.snr_new\\[1\\]$_DFF_P_", "u_wu.u_bin_even.snr_new\\[2\\]$_DFF_P_", "u_wu.u_bin_even.snr_new\\[3\\]$_DFF_P_",
  "u_wu.u_bin_even.snr_new\\[4\\]$_DFF_P_", "u_wu.u_bin_even.snr_new\\[5\\]$_DFF_P_", "u_wu.u_bin_even.snr_new\\[6\\]$_DFF_P_", "u_wu.u_bin_even.snr_new\\[7\\]$_DFF_P_",
  "u_wu.u_bin_even.test1$_DFF_P_", "u_wu.u_bin_even.test1_half$_DFF_P_", "u_wu.u_bin_even.test2$_DFF_P_", "u_wu.u_bin_even.test2_half$_DFF_P_",
  "u_wu.u_bin_odd.est_reject$_DFF_P_", "u_wu.u_bin_odd.hist5\\[56\\]$_DFF_P_", "u_wu.u_bin_odd.hist5\\[57\\]$_DFF_P_", "u_wu.u_bin_odd.hist5\\[58\\]$_DFF_P_",
  "u_wu.u_bin_odd.hist5\\[59\\]$_DFF_P_", "u_wu.u_bin_odd.hist5\\[60\\]$_DFF_P_", "u_wu.u_bin_odd.hist5\\[61\\]$_DFF_P_", "u_wu.u_bin_odd.hist5\\[62\\]$_DFF_P_",
  "u_wu.u_bin_odd.hist5\\[63\\]$_DFF_P_", "u_wu.u_bin_odd.hist_reject$_DFF_P_", "u_wu.u_bin_odd.reject3$_DFF_P_", "u_wu.u_bin_odd.reject5$_DFF_P_",
  "u_wu.u_bin_odd.snr_new\\[0\\]$_DFF_P_", "u_wu.u_bin_odd.snr_new\\[1\\]$_DFF_P_", "u_wu.u_bin_odd.snr_new\\[2\\]$_DFF_P_", "u_wu.u_bin_odd.snr_new\\[3\\]$_DFF_P_",
  "u_wu.u_bin_odd.snr_new\\[4\\]$_DFF_P_", "u_wu.u_bin_odd.snr_new\\[5\\]$_DFF_P_", "u_wu.u_bin_odd.snr_new\\[6\\]$_DFF_P_", "u_wu.u_bin_odd.snr_new\\[7\\]$_DFF_P_",
  "u_wu.u_bin_odd.test1$_DFF_P_", "u_wu.u_bin_odd.test1_half$_DFF_P_", "u_wu.u_bin_odd.test2$_DFF_P_", "u_wu.u_bin_odd.test2_half$_DFF_P_",
  # Release cells that the ECO removes: the logic that the patched netlist no longer has, with its repair buffers
  "_068355_", "_068356_", "_068376_", "_068377_",
  "_068378_", "_068379_", "_068380_", "_068381_",
  "_069470_", "_069471_", "_069472_", "_069473_",
  "_069474_", "_069475_", "_069476_", "_069477_",
  "_069478_", "_069479_", "_069480_", "_069481_",
  "_069482_", "_069483_", "_069484_", "_069485_",
  "_069486_", "_069487_", "_069488_", "_069489_",
  "_069490_", "_069491_", "_069492_", "_069493_",
  "_069494_", "_069495_", "_069496_", "_069497_",
  "_070421_", "_070422_", "_070423_", "_070424_",
  "_070425_", "_070427_", "_070428_", "_070429_",
  "_070430_", "_070431_", "_070435_", "_070436_",
  "_070437_", "_070438_", "_070439_", "_070440_",
  "_070442_", "_070443_", "_070444_", "_070445_",
  "_070446_", "_070447_", "_070776_", "_072345_",
  "_072346_", "_072347_", "_072349_", "_072350_",
  "_072351_", "_072482_", "_072485_", "_072487_",
  "_072490_", "_072493_", "_072497_", "_072499_",
  "_079191_", "_080171_", "_080172_", "_080173_",
  "_080174_", "_080175_", "_080235_", "_080236_",
  "_080237_", "_080238_", "_080239_", "_080240_",
  "_080241_", "_080242_", "_080243_", "_080244_",
  "_080245_", "_080246_", "_080247_", "_080248_",
  "_080249_", "_080250_", "_080587_", "_080588_",
  "_080750_", "_080751_", "_080752_", "_080753_",
  "_080754_", "_080755_", "_080756_", "_080757_",
  "_080758_", "_080759_", "_080760_", "_080761_",
  "_080762_", "_080763_", "_080764_", "_080765_",
  "_080766_", "_080767_", "_080768_", "_080769_",
  "_080770_", "_080771_", "_080772_", "_080773_",
  "_080774_", "_080775_", "_080776_", "_080777_",
  "_080778_", "_080779_", "_080780_", "_080781_",
  "_080782_", "_080783_", "_081096_", "_081097_",
  "_081098_", "_081099_", "_081100_", "_081101_",
  "_081102_", "_081103_", "_081104_", "_081264_",
  "_081479_", "_081480_", "_081488_", "_081490_",
  "_081492_", "_081497_", "_081498_", "_081501_",
  "_081502_", "_081503_", "_081504_", "_081505_",
  "_081506_", "_082499_", "_082500_", "_082502_",
  "_082503_", "_082506_", "_082507_", "_082510_",
  "_082511_", "_082514_", "_082515_", "_082516_",
  "_082517_", "_082518_", "_082519_", "_082520_",
  "_082521_", "_082522_", "_082523_", "_082524_",
  "_082525_", "_082526_", "_082527_", "_082528_",
  "_082529_", "_082530_", "_082846_", "_082847_",
  "_082848_", "_082849_", "_082850_", "_088425_",
  "_088432_", "_088433_", "_088434_", "_088435_",
  "_088436_", "_088437_", "_088438_", "_088439_",
  "_088440_", "_088441_", "_088442_", "_088697_",
  "_089932_", "_089934_", "_089935_", "_089940_",
  "_089943_", "_089944_", "_089945_", "_089947_",
  "_089948_", "_089952_", "_089956_", "_090040_",
  "_090041_", "_090042_", "_090043_", "_090044_",
  "_090045_", "_090046_", "_090047_", "_090048_",
  "_090049_", "_090050_", "_090051_", "_090052_",
  "_090053_", "_090054_", "_090055_", "_090056_",
  "_090057_", "_090058_", "_090059_", "_090060_",
  "_090061_", "_090062_", "_090063_", "_090064_",
  "_090065_", "_090066_", "_090067_", "_090240_",
  "_090309_", "_090310_", "_090312_", "_090314_",
  "_090316_", "_090317_", "_090320_", "_090322_",
  "_090323_", "_090325_", "_090327_", "_090330_",
  "_090332_", "_090333_", "_090340_", "_090341_",
  "_090386_", "_090387_", "_090388_", "_090389_",
  "_090390_", "_090391_", "_090392_", "_090396_",
  "_090397_", "_090398_", "_090401_", "_090461_",
  "_090462_", "_090463_", "_090464_", "_090465_",
  "_090466_", "_090467_", "_090468_", "_090469_",
  "_090470_", "_090471_", "_090472_", "_090473_",
  "_090474_", "_090475_", "_090476_", "_090477_",
  "_090478_", "_090479_", "_090480_", "_090481_",
  "_090482_", "_090483_", "_090683_", "_090684_",
  "_090685_", "_090686_", "_090687_", "_090688_",
  "_090689_", "_090690_", "_090691_", "_090692_",
  "_090693_", "_090694_", "_090695_", "_090932_",
  "_091169_", "_091170_", "_091171_", "_091172_",
  "_091173_", "_091174_", "_091175_", "_091176_",
  "_091177_", "_091178_", "_091179_", "_091180_",
  "_091181_", "_091182_", "_091183_", "_091184_",
  "_091185_", "_091186_", "_091187_", "_091213_",
  "_091221_", "_091222_", "_091227_", "_091228_",
  "_091231_", "_091232_", "_091233_", "_091235_",
  "_091236_", "_091237_", "_091238_", "_091239_",
  "_091242_", "_091243_", "_091244_", "_091246_",
  "_091247_", "_091248_", "_091249_", "_091250_",
  "_091251_", "_091252_", "_091253_", "_091254_",
  "_091257_", "_091259_", "_091260_", "_091261_",
  "_091262_", "_091263_", "_091266_", "_091267_",
  "_091268_", "_091269_", "_091272_", "_091276_",
  "_091277_", "_091280_", "_091281_", "_097394_",
  "_097395_", "_097398_", "_097399_", "_097400_",
  "_097401_", "_097603_", "_097604_", "_097605_",
  "_097606_", "_098674_", "_098675_", "_098676_",
  "_098677_", "_098678_", "_098679_", "_098680_",
  "_098681_", "_098682_", "_098684_", "_098685_",
  "_098686_", "_098689_", "_098690_", "_098691_",
  "_098694_", "_098695_", "_098696_", "_098698_",
  "_098699_", "_098702_", "_098704_", "_098705_",
  "_098708_", "_098710_", "_098711_", "_098714_",
  "_098717_", "_098720_", "_098723_", "_098724_",
  "_098728_", "_098729_", "_098731_", "_098732_",
  "_098756_", "_098757_", "_098758_", "_098760_",
  "_098761_", "_098763_", "_099277_", "_099278_",
  "_099279_", "_099280_", "_099281_", "_099282_",
  "_099283_", "_099284_", "_099285_", "_099286_",
  "_099287_", "_099288_", "_099289_", "_099314_",
  "_099315_", "_099316_", "_099317_", "_099318_",
  "_099319_", "_099320_", "_099321_", "_099322_",
  "_099323_", "_099324_", "_099325_", "_099326_",
  "_099327_", "_099328_", "_099329_", "_099330_",
  "_099331_", "_099332_", "_099333_", "_099367_",
  "_099368_", "_099369_", "_099370_", "_099371_",
  "_099373_", "_099374_", "_099375_", "_099376_",
  "_099377_", "_099424_", "_099425_", "_099426_",
  "_099427_", "_099428_", "_099429_", "_099430_",
  "_099431_", "_099432_", "_099433_", "_099434_",
  "_099435_", "_099436_", "_099437_", "_099438_",
  "_099439_", "_099440_", "_099441_", "_099442_",
  "_099682_", "_099683_", "_099935_", "_099936_",
  "_099937_", "_100016_", "_100017_", "_100018_",
  "_100019_", "_100020_", "_100021_", "_100022_",
  "_100023_", "_100296_", "_100311_", "_103628_",
  "_103732_", "_103734_", "_103735_", "_103737_",
  "_103739_", "_103740_", "_103741_", "_103743_",
  "_103744_", "_103746_", "_103747_", "_103749_",
  "_103750_", "_103751_", "_103752_", "_103754_",
  "_103755_", "_103756_", "_103757_", "_103760_",
  "_103761_", "_103763_", "_103764_", "_103767_",
  "_103768_", "_104053_", "_105042_", "_105043_",
  "_105633_", "_105654_", "_105683_", "_105684_",
  "_105688_", "_105696_", "_105715_", "_106453_",
  "_106454_", "_106455_", "_106456_", "_106457_",
  "_106458_", "_106459_", "_106460_", "_106461_",
  "_106462_", "_106463_", "_106464_", "_106465_",
  "_106466_", "_106467_", "_106468_", "_106469_",
  "_106470_", "_106471_", "_107495_", "_108245_",
  "_108246_", "_108247_", "_108248_", "_108249_",
  "_108250_", "_108251_", "_108252_", "_108259_",
  "_108260_", "_109632_", "hold13910", "hold13914",
  "hold14093", "hold14194", "hold14324", "hold14326",
  "hold14479", "hold14791", "hold14869", "hold6499",
  "hold6661", "hold6662", "hold6665", "rebuffer1031",
  "rebuffer1032", "rebuffer1100", "rebuffer1102", "rebuffer1352",
  "rebuffer1355", "rebuffer1357", "rebuffer1361", "rebuffer1367",
  "rebuffer234", "rebuffer235", "rebuffer2926", "rebuffer3002",
  "remap4844", "remap4857", "remap4858", "remap5020",
  "remap5955", "remap5966", "remap5980", "remap5981",
  "remap5982", "remap6018",
  # Release cells that the ECO moved
]
reason = "netlist, logic and base_layers change by the functional ECO itself; clock_tree excepts the new registers, which join existing leaf nets; placement excepts the release cells that the ECO removes or resizes"

# Supply feed points for the static drop, as in release 1.0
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
# Run so_eco1_slack2 measured 2,188 cells added, 590 removed, 6 resized, 2 moved and 4,427 nets rerouted on the
# patched netlist. The bounds leave about 20% above that. The stage locks every release cell, but a release cell
# that repair resizes may shift within its row when the ECO legalizes it, so up to 10 may move. The floor of added
# cells is the 124 new registers.
[[goal]]
figure = "cells_added"
min = 124
max = 2500

[[goal]]
figure = "cells_removed"
min = 0
max = 720

[[goal]]
figure = "cells_moved"
min = 0
max = 10

[[goal]]
figure = "nets_rerouted"
min = 1
max = 5200
