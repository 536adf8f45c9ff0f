# Content stamps of the flow stages, shared by every level
#
# A stage is redone when the content of its inputs changes. Its stamp holds
# the hashes of its input files, the flow settings given on the command line
# and the values of its own ORFS settings, and is rewritten only when they
# differ, so a file that is touched but not changed leaves the stage alone.
#
# $(call stage_stamp,ORFS command,command-line settings,files,settings)
stage_stamp = mkdir -p $(dir $@); \
  { echo "$(2)"; $(if $(3),sha256sum $(3);) \
    $(if $(4),$(1) $(addprefix print-,$(4)) | grep -E '^[A-Z_]+: ';) } > $@.$$$$ || exit 1; \
  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
