# ==============================================================================
# releases.mk
# Rebuild of an earlier release from its commit
# ==============================================================================

# Releases 1.0 to 1.2 are built from the last commit of release 1.2, in a
# checkout of their own, by that commit's own make signoff. Sign-off's lock
# check compares a checkout's locked limits with the lock folder beside it, so
# the limits of this checkout, which equal the lock, are put there. The limits
# are unchanged since release 1.0.

RELEASE_1_2_COMMIT ?= c055082
RELEASE_REBUILD    ?= build/rebuild/release-1.2

.PHONY: rebuild-release-1.2

rebuild-release-1.2:
	rm -rf $(RELEASE_REBUILD)
	mkdir -p $(RELEASE_REBUILD)/shared/lock/signoff
	cp signoff/evp_lane.limits.toml signoff/evp_top.limits.toml signoff/evp_top_fill.limits.toml \
	    $(RELEASE_REBUILD)/shared/lock/signoff/
	git clone --quiet --no-hardlinks $(CURDIR) $(RELEASE_REBUILD)/src
	git -C $(RELEASE_REBUILD)/src checkout --quiet --detach $(RELEASE_1_2_COMMIT)
	cd $(RELEASE_REBUILD)/src && signoff lock > ../lock.log 2>&1; status=$$?; cat ../lock.log; exit $$status
	cd $(RELEASE_REBUILD)/src && start=$$(date +%s); \
	    $(MAKE) --no-print-directory THREADS=$(THREADS) signoff > ../make_signoff.log 2>&1; status=$$?; \
	    echo "make signoff of $(RELEASE_1_2_COMMIT): exit $$status in $$(( ($$(date +%s) - start) / 60 )) min" \
	        > ../verdicts.txt; \
	    grep -E '^(SIGNOFF|signoff run|lock|pass files)' ../make_signoff.log >> ../verdicts.txt; \
	    cat ../verdicts.txt; exit $$status
