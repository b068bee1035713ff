# REVISION AB
# The ab RTL is the frozen RTL with the patch of eco/ab applied to a copy, so rtl/ stays
# as it was signed off and both revisions build from one checkout.
AB_BUILD ?= build/ab
AB_PATCH := eco/ab/rtl.patch

.PHONY: ab-rtl

ab-rtl:
	rm -rf $(AB_BUILD)/rtl
	mkdir -p $(AB_BUILD)
	cp -r rtl $(AB_BUILD)/rtl
	patch -s -d $(AB_BUILD) -p1 --fuzz=0 --no-backup-if-mismatch < $(AB_PATCH)
