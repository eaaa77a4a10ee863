# ==============================================================================
# config.mk : top settings of the bad floorplan case
# ==============================================================================

export PLATFORM          = asap7
export DIE_AREA          = 0 0 388.584 277.56
export CORE_AREA         = 0 0 388.584 277.56
export ADDITIONAL_LEFS   = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                           $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                           $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                           $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                           $(dir $(DESIGN_CONFIG))rtsa_channel.lef
export MACRO_PLACE_HALO  = 1 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
