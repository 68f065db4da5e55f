# Well taps
source flow/setup.tcl

# Every row segment ends in a tap, so the short rows in the SRAM channels are covered as well
# as the long rows under the SRAMs.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08
global_connect

write_db $::env(STAGE_DIR)/aqp.odb
