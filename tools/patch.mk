# Synthesis of patch logic

# Map one small module of patch logic onto the design's library and cell choices. No path is timed,
# so it is built for area: PATCH_SYNTH_RUN --top MODULE -o NETLIST RTL
PATCH_SYNTH_RUN = $(GATESYN) --lib $(SLOW_STDCELL_LIB) --lef $(VIEWS)/lef/sg13g2_tech.lef \
	--lef $(VIEWS)/lef/sg13g2_stdcell.lef --threads $(THREADS) --same-polarity \
	--dont-use 'sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sdf* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp'
