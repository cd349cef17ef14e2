# B0'S SYNTHESIS
# $(call synthesize_like,TOP,SDC,FILE_LIST,OUT_DIR,CHOICES): as synthesize in tools.mk, through
# tools/synth_like.tcl, which also writes OUT_DIR/choices.txt; with CHOICES, the operators are
# built as that file of an earlier run says (gatesyn's synthesize -like).
synthesize_like = $(if $(5),SYNTH_LIKE=$(5)) TOOL_THREADS=$(TOOL_THREADS) $(SYNTH_TOOL) tools/synth_like.tcl \
  $(1) $(2) $(3) $(4)
