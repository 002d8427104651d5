# Layout picture of a placed or routed level (OpenROAD, offscreen)
set level $::env(FLOW_LEVEL)
set def $::env(PICTURE_DEF)
set image $::env(PICTURE_FILE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
if {$level ne "nfc_channel"} {
  read_lef $::env(FLOW_BUILD_ROOT)/nfc_channel/views/nfc_channel.lef
}
read_def $def

save_image -width 1200 $image
