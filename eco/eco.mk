# ============================================================================
# eco/eco.mk
# Patched copy of the sources for the scan redirect ECO
# ============================================================================
# The ECO laid the scan redirect out on release 1.2's entry. Its files run at
# commit 39eebdf, where the Makefile includes this file and the three
# configurations of eco/signoff/ lie in signoff/. The tree's rtl/ now holds
# the redirect, and neither the build nor CI reads this folder.

ECO_BUILD   := build/eco
ECO_PATCH   := eco/scan_redirect.patch
ECO_DESIGNS := design.json designs/tme_entry.json designs/tme_slice.json

.PHONY: eco-sources

# The released rtl/ and tb/ stay as frozen. The copy's design files name the
# copy's sources, so that sign-off of the ECO reads only build/eco. The ECO's
# targets come from the compaction run, which every level's bench list must
# already hold, since the lists stay as released.
eco-sources:
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb $(ECO_BUILD)/designs $(ECO_BUILD)/design.json
	mkdir -p $(ECO_BUILD)/designs
	cp -r rtl tb $(ECO_BUILD)/
	for json in $(ECO_DESIGNS); do \
	  sed -e 's#"rtl/#"$(ECO_BUILD)/rtl/#' -e 's#"tb/#"$(ECO_BUILD)/tb/#' $$json > $(ECO_BUILD)/$$json; \
	  test $$(grep -c '"\(rtl\|tb\)/' $(ECO_BUILD)/$$json) -eq 0; \
	  test $$(grep -c '"+test=compaction +seed=10"' $(ECO_BUILD)/$$json) -eq 1; \
	done
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_BUILD) < $(ECO_PATCH)
	test -z "$$(find $(ECO_BUILD) -name '*.rej')"

-include eco/layout.mk eco/top.mk
