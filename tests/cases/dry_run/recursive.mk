# Bad input of the dry-run check: steps that share a recipe line with the sub-make ahead of them, which make -n runs
# whole. One starts the sign-off command and the other writes into the build folder.

.PHONY: signoff stamp summary

signoff:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) summary; signoff run signoff/hos_lane.toml

stamp:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) summary; mkdir -p build/stamp && date > build/stamp/done

summary:
	@echo summary
