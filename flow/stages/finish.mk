# Finishing
# The SRAMs' layouts are streamed from the kit.
SRAM_GDS_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds
export ADDITIONAL_GDS = $(SRAM_GDS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
	$(SRAM_GDS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.gds
export POST_FINAL_REPORT_TCL = $(FLOW)/final_post.tcl
