# Written by scripts/eco_frozen.py from the summary of the ECO's patch stage;
# make check-eco1-frozen fails when it no longer matches.
[frozen]
start = "build/rop_top/final/rop_top.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 is an all-layer ECO on the final layout of release 1.0: the patch's gates are placed in free sites and no released cell moves"
except = [
  "u_fill_arbiter.seen_slice*0*$_DFF_P_",  # new register of the patch, clocked from its reference register's leaf net
  "u_fill_arbiter.seen_slice*1*$_DFF_P_",  # new register of the patch, clocked from its reference register's leaf net
  "u_fill_arbiter.seen_slice*2*$_DFF_P_",  # new register of the patch, clocked from its reference register's leaf net
  "u_fill_arbiter.seen_valid$_SDFF_PN0_",  # new register of the patch, clocked from its reference register's leaf net
  "_25129_",  # gate left with no load by the patch and removed
  "_25130_",  # gate left with no load by the patch and removed
  "_25131_",  # gate left with no load by the patch and removed
  "_25132_",  # gate left with no load by the patch and removed
  "_25133_",  # gate left with no load by the patch and removed
  "_25134_",  # gate left with no load by the patch and removed
  "_25135_",  # gate left with no load by the patch and removed
  "_25136_",  # gate left with no load by the patch and removed
  "_25730_",  # gate left with no load by the patch and removed
  "_25758_",  # gate left with no load by the patch and removed
  "_25759_",  # gate left with no load by the patch and removed
  "_25763_",  # gate left with no load by the patch and removed
  "_25764_",  # gate left with no load by the patch and removed
  "_25768_",  # gate left with no load by the patch and removed
  "_25772_",  # gate left with no load by the patch and removed
  "_25773_",  # gate left with no load by the patch and removed
  "_25775_",  # gate left with no load by the patch and removed
  "_25776_",  # gate left with no load by the patch and removed
  "_25780_",  # gate left with no load by the patch and removed
  "_25781_",  # gate left with no load by the patch and removed
  "_25785_",  # gate left with no load by the patch and removed
  "_25786_",  # gate left with no load by the patch and removed
  "_25787_",  # gate left with no load by the patch and removed
  "_25788_",  # gate left with no load by the patch and removed
  "_25789_",  # gate left with no load by the patch and removed
  "_25790_",  # gate left with no load by the patch and removed
  "_25791_",  # gate left with no load by the patch and removed
  "_25794_",  # gate left with no load by the patch and removed
  "_26294_",  # gate left with no load by the patch and removed
  "_30767_",  # gate left with no load by the patch and removed
  "_30770_",  # gate left with no load by the patch and removed
  "_30771_",  # gate left with no load by the patch and removed
  "_30772_",  # gate left with no load by the patch and removed
  "_30773_",  # gate left with no load by the patch and removed
  "_30774_",  # gate left with no load by the patch and removed
  "_30775_",  # gate left with no load by the patch and removed
  "_30776_",  # gate left with no load by the patch and removed
  "_30777_",  # gate left with no load by the patch and removed
  "_30778_",  # gate left with no load by the patch and removed
  "_30784_",  # gate left with no load by the patch and removed
  "_30785_",  # gate left with no load by the patch and removed
  "_30786_",  # gate left with no load by the patch and removed
  "_30787_",  # gate left with no load by the patch and removed
  "_30788_",  # gate left with no load by the patch and removed
  "_30794_",  # gate left with no load by the patch and removed
  "_30795_",  # gate left with no load by the patch and removed
  "_30801_",  # gate left with no load by the patch and removed
  "_30802_",  # gate left with no load by the patch and removed
  "_30803_",  # gate left with no load by the patch and removed
  "_30804_",  # gate left with no load by the patch and removed
  "_30805_",  # gate left with no load by the patch and removed
  "_30806_",  # gate left with no load by the patch and removed
  "_30807_",  # gate left with no load by the patch and removed
  "_30808_",  # gate left with no load by the patch and removed
  "_30809_",  # gate left with no load by the patch and removed
  "_30810_",  # gate left with no load by the patch and removed
  "_30811_",  # gate left with no load by the patch and removed
  "_30812_",  # gate left with no load by the patch and removed
  "_30813_",  # gate left with no load by the patch and removed
  "_30814_",  # gate left with no load by the patch and removed
  "_30815_",  # gate left with no load by the patch and removed
  "_30816_",  # gate left with no load by the patch and removed
  "_30817_",  # gate left with no load by the patch and removed
  "_30818_",  # gate left with no load by the patch and removed
  "_30819_",  # gate left with no load by the patch and removed
  "_30820_",  # gate left with no load by the patch and removed
  "_30821_",  # gate left with no load by the patch and removed
  "_30836_",  # gate left with no load by the patch and removed
  "_30985_",  # gate left with no load by the patch and removed
  "remap15119",  # gate left with no load by the patch and removed
  "remap15126",  # gate left with no load by the patch and removed
  "remap15127",  # gate left with no load by the patch and removed
  "rebuffer6114",  # gate left with no load by the patch and removed
  "rebuffer9744",  # gate left with no load by the patch and removed
  "load_slew14841",  # gate left with no load by the patch and removed
  "load_slew27207",  # gate left with no load by the patch and removed
  "load_slew28179",  # gate left with no load by the patch and removed
  "load_slew29798",  # gate left with no load by the patch and removed
  "load_slew30147",  # gate left with no load by the patch and removed
  "load_slew30148",  # gate left with no load by the patch and removed
  "load_slew30782",  # gate left with no load by the patch and removed
  "load_slew30817",  # gate left with no load by the patch and removed
]
