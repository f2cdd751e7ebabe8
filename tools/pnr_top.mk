# $(1) script, $(2) log; run time and peak memory go beside the log
top_pnr = PNR_HOOKS=tools/pnr_top_hooks.tcl /usr/bin/time -f '%e s %M kB' -o $(2:.log=.time) \
  laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }

# every stage of the top reads the hooks with its setup
$(foreach stage,1_floorplan 2_place 3_cts 4_global_route 5_route final,$(TOP_BUILD)/$(stage).digest): tools/pnr_top_hooks.tcl

# read_spef -path on the slices takes seconds here, against minutes in sta
top_timer = /usr/bin/time -f '%e s %M kB' -o $(2:.log=.time) laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
  || { tail -n 20 $(2); exit 1; }

# one thread a corner, so that the three sessions run side by side
slice_view = /usr/bin/time -f '%e s %M kB' -o $(2:.log=.time) laypnr -threads 1 -no_splash -exit $(1) > $(2) 2>&1 \
  || { tail -n 20 $(2); exit 1; }
