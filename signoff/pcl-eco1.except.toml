# Written by scripts/frozen_except.py from build/eco1/layout/reports/eco1_changes.txt; do not edit
# 350 start cells removed: the gates and buffers of the frozen read mux and error decode, left driving nothing once
# the patched cones took their registers, and the buffers of the scan links that the new flops replaced
# 8 start cells moved by at most 15 um: resized by the repair on extracted wires, or pushed aside by a resized neighbour
[frozen]
except = [
    "_30703_",
    "_30704_",
    "_30708_",
    "_30710_",
    "_30711_",
    "_30715_",
    "_30716_",
    "_30717_",
    "_30719_",
    "_30720_",
    "_30723_",
    "_30725_",
    "_30726_",
    "_30727_",
    "_30729_",
    "_30736_",
    "_30741_",
    "_30743_",
    "_30744_",
    "_30746_",
    "_30747_",
    "_30749_",
    "_30750_",
    "_30754_",
    "_30755_",
    "_30756_",
    "_30761_",
    "_30763_",
    "_30765_",
    "_30767_",
    "_30768_",
    "_30769_",
    "_30770_",
    "_30771_",
    "_30774_",
    "_30776_",
    "_30777_",
    "_30778_",
    "_30780_",
    "_30782_",
    "_30783_",
    "_30785_",
    "_30786_",
    "_30787_",
    "_30789_",
    "_30791_",
    "_30792_",
    "_30793_",
    "_30794_",
    "_30796_",
    "_30797_",
    "_30798_",
    "_30800_",
    "_30801_",
    "_30802_",
    "_30805_",
    "_30806_",
    "_30807_",
    "_30808_",
    "_30809_",
    "_30810_",
    "_30811_",
    "_30812_",
    "_30813_",
    "_30816_",
    "_30818_",
    "_30819_",
    "_30820_",
    "_30821_",
    "_30822_",
    "_30823_",
    "_30824_",
    "_30825_",
    "_30826_",
    "_30827_",
    "_30828_",
    "_30829_",
    "_30830_",
    "_30831_",
    "_30832_",
    "_30833_",
    "_30834_",
    "_30835_",
    "_30836_",
    "_30837_",
    "_30838_",
    "_30839_",
    "_30841_",
    "_30842_",
    "_30844_",
    "_30845_",
    "_30846_",
    "_30847_",
    "_30848_",
    "_30849_",
    "_30850_",
    "_30851_",
    "_30852_",
    "_30853_",
    "_30854_",
    "_30855_",
    "_30856_",
    "_30857_",
    "_30858_",
    "_30860_",
    "_30861_",
    "_30862_",
    "_30863_",
    "_30864_",
    "_30865_",
    "_30866_",
    "_30867_",
    "_30868_",
    "_30869_",
    "_30870_",
    "_30872_",
    "_30873_",
    "_30874_",
    "_30875_",
    "_30876_",
    "_30877_",
    "_30878_",
    "_30879_",
    "_30880_",
    "_30881_",
    "_30882_",
    "_30883_",
    "_30884_",
    "_30885_",
    "_30886_",
    "_30887_",
    "_30888_",
    "_30889_",
    "_30890_",
    "_30891_",
    "_30892_",
    "_30893_",
    "_30894_",
    "_30895_",
    "_30896_",
    "_30897_",
    "_30898_",
    "_30899_",
    "_30900_",
    "_30901_",
    "_30903_",
    "_30904_",
    "_30905_",
    "_30906_",
    "_30907_",
    "_30908_",
    "_30909_",
    "_30910_",
    "_30911_",
    "_30912_",
    "_30913_",
    "_30914_",
    "_30915_",
    "_30916_",
    "_30917_",
    "_30918_",
    "_30919_",
    "_30920_",
    "_30921_",
    "_30922_",
    "_30923_",
    "_30924_",
    "_30925_",
    "_30926_",
    "_30927_",
    "_30928_",
    "_30929_",
    "_30930_",
    "_30931_",
    "_30932_",
    "_30933_",
    "_30934_",
    "_30935_",
    "_30936_",
    "_30937_",
    "_30938_",
    "_30939_",
    "_30940_",
    "_30941_",
    "_30942_",
    "_30943_",
    "_30944_",
    "_30945_",
    "_30946_",
    "_30947_",
    "_30948_",
    "_30949_",
    "_30950_",
    "_30951_",
    "_30952_",
    "_30953_",
    "_30954_",
    "_30955_",
    "_30956_",
    "_30957_",
    "_30958_",
    "_30959_",
    "_30960_",
    "_30961_",
    "_30962_",
    "_30963_",
    "_30964_",
    "_30965_",
    "_30966_",
    "_30967_",
    "_30968_",
    "_30969_",
    "_30970_",
    "_30971_",
    "_30972_",
    "_30973_",
    "_30974_",
    "_30975_",
    "_30977_",
    "_30978_",
    "_30979_",
    "_30980_",
    "_30981_",
    "_30982_",
    "_30983_",
    "_30984_",
    "_30985_",
    "_30986_",
    "_30987_",
    "_30988_",
    "_30994_",
    "_30995_",
    "_30996_",
    "_30997_",
    "_30998_",
    "_30999_",
    "_31000_",
    "_31001_",
    "_31003_",
    "_31004_",
    "_31005_",
    "_31006_",
    "_31007_",
    "_31008_",
    "_31009_",
    "_31010_",
    "_31011_",
    "_31013_",
    "_31014_",
    "_31015_",
    "_31016_",
    "_31017_",
    "_31018_",
    "_31019_",
    "_31020_",
    "_31021_",
    "_31022_",
    "_31023_",
    "_31024_",
    "_35877_",
    "_37267_",
    "_37268_",
    "fanout19809",
    "fanout19811",
    "fanout19851",
    "fanout19859",
    "fanout19860",
    "fanout19876",
    "fanout19993",
    "fanout19997",
    "fanout20031",
    "fanout20057",
    "fanout26176",
    "fanout26211",
    "fanout26247",
    "fanout26254",
    "fanout26263",
    "fanout26273",
    "fanout26275",
    "fanout26326",
    "hold26943",
    "hold27104",
    "hold27224",
    "hold27393",
    "load_slew18934",
    "load_slew18991",
    "load_slew18992",
    "load_slew18993",
    "load_slew19000",
    "load_slew19024",
    "load_slew19027",
    "load_slew19051",
    "load_slew19153",
    "load_slew19184",
    "load_slew19886",
    "load_slew20065",
    "load_slew20101",
    "load_slew20102",
    "load_slew20117",
    "load_slew20118",
    "load_slew20119",
    "rebuffer11767",
    "rebuffer11768",
    "rebuffer11769",
    "rebuffer11770",
    "rebuffer11772",
    "rebuffer11774",
    "rebuffer11775",
    "rebuffer11776",
    "rebuffer11891",
    "rebuffer11893",
    "rebuffer11970",
    "rebuffer11971",
    "rebuffer11972",
    "rebuffer11975",
    "rebuffer11977",
    "rebuffer12173",
    "rebuffer12175",
    "rebuffer12191",
    "rebuffer12192",
    "rebuffer12194",
    "rebuffer12195",
    "rebuffer12292",
    "rebuffer12293",
    "rebuffer15156",
    "rebuffer15172",
    "rebuffer15211",
    "rebuffer15224",
    "rebuffer15248",
    "rebuffer15273",
    "rebuffer15274",
    "rebuffer15282",
    "rebuffer15283",
    "rebuffer15284",
    "rebuffer15286",
    "rebuffer20718",
    "rebuffer20745",
    "rebuffer20814",
    "rebuffer20875",
    "rebuffer20950",
    "rebuffer20951",
    "rebuffer21119",
    "rebuffer21173",
    "rebuffer21210",
    "rebuffer21212",
    "rebuffer21213",
    "rebuffer22478",
    "rebuffer24740",
    "rebuffer24741",
    "rebuffer26565",
    "_21215_",
    "_21248_",
    "_21527_",
    "fanout19230",
    "fanout19231",
    "rebuffer10150",
    "rebuffer10168",
    "u_regs.staged_tag[2]$_DFFE_PP_",
]
