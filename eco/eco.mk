# ============================================================================
# eco/eco.mk
# Patched copy of the sources for the scan redirect ECO
# ============================================================================

ECO_BUILD   := build/eco
ECO_PATCH   := eco/scan_redirect.patch
ECO_DESIGNS := design.json designs/tme_entry.json designs/tme_slice.json

.PHONY: eco-sources

# The released rtl/ and tb/ stay as frozen. The copy's design files name the
# copy's sources, so that sign-off of the ECO reads only build/eco. The
# entry's bench also takes the compaction run, whose figures are the ECO's
# targets, and shares one run between latency and wildcard as the top's does
# to stay within twelve runs. Each edit is counted, since a renamed entry
# would pass unseen.
eco-sources:
	rm -rf $(ECO_BUILD)
	mkdir -p $(ECO_BUILD)/designs
	cp -r rtl tb $(ECO_BUILD)/
	for json in $(ECO_DESIGNS); do \
	  sed -e 's#"rtl/#"$(ECO_BUILD)/rtl/#' -e 's#"tb/#"$(ECO_BUILD)/tb/#' $$json > $(ECO_BUILD)/$$json; \
	  test $$(grep -c '"\(rtl\|tb\)/' $(ECO_BUILD)/$$json) -eq 0; \
	done
	sed -i -e '/^      "+test=latency",$$/d' \
	    -e 's#^      "+test=wildcard +seed=3",#      "+test=latency,wildcard +seed=3",#' \
	    -e 's#^      "+test=order +seed=9"$$#      "+test=order +seed=9",\n      "+test=compaction +seed=10"#' \
	    $(ECO_BUILD)/designs/tme_entry.json
	test $$(diff designs/tme_entry.json $(ECO_BUILD)/designs/tme_entry.json | grep -c 'test=') -eq 6
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_BUILD) < $(ECO_PATCH)
	test -z "$$(find $(ECO_BUILD) -name '*.rej')"
