# SYNTHESIS OF A CHANGED DESIGN
# A patched copy is synthesized by the release's own script, run in the copy, so that only the patches
# differ from the release's synthesis. The caller sets the copy and the output folder.
CHANGE_SYNTH_RECIPE = cd $(CHANGE_SYNTH_SOURCE) && SYNTH_OUT=$(abspath $(CHANGE_SYNTH_OUT)) SYNTH_THREADS=$(SYNTH_THREADS) \
    SYNTH_SLVT=$(SYNTH_SLVT) SYNTH_EFFORT=$(SYNTH_EFFORT) /usr/bin/time -f '%e s wall, %M kB peak' \
    $(SYNTH) $(abspath tools/synth.tcl) 2>&1 | tee $(abspath $(CHANGE_SYNTH_OUT))/synth.log
