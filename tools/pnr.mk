# $(1) script, $(2) log; run time and peak memory go beside the log
slice_pnr = PNR_HOOKS=tools/pnr_hooks.tcl /usr/bin/time -f '%e s %M kB' -o $(2:.log=.time) \
  laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }

# every stage reads the hooks with its setup
$(foreach stage,1_floorplan 2_place 3_cts 4_global_route 5_route 5_eco final,$(SLICE_BUILD)/$(stage).digest): tools/pnr_hooks.tcl
