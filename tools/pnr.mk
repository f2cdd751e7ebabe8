# $(1) script, $(2) log; run time and peak memory go beside the log
slice_pnr = /usr/bin/time -f '%e s %M kB' -o $(2:.log=.time) laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
  || { tail -n 20 $(2); exit 1; }
