# ----------------------------------------------------------------------
# routing.mk    Router figures and the detailed routing gate
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Global route figures: $(call route_summary,GRT_LOG,REPORT)
# ----------------------------------------------------------------------
# The router counts overflow against the adjusted capacity (GRT-9010) and
# names the tightest area against what detailed routing can fill (GRT-9011).
# A route without overflow prints no GRT-9010 line, so only the lines after
# the start of the last route count (an incremental route's command line, or
# a full route's first overflow count): an incremental route's overflow that
# a later full route cleared is not the saved route's (run 120 read 2 tracks
# from an incremental route where the full route ended with none).
define route_summary
	grep -B9 "^Total " $(1) | tail -10 >> $(2)
	awk '(/^global_route/ && !/-start_incremental/) || /Overflow of the first routes/ { lines = "" } /GRT-9010|GRT-9011/ { lines = lines $$0 "\n" } \
	  END { printf "%s", lines }' $(1) >> $(2)
	overflow=$$(awk '(/^global_route/ && !/-start_incremental/) || /Overflow of the first routes/ { overflow = 0 } \
	  /GRT-9010/ { sub(/.* by /, ""); sub(/ tracks.*/, ""); overflow = $$0 } END { print overflow + 0 }' $(1)); \
	  echo "grt_overflow_tracks          $$overflow" >> $(2); \
	  echo "FIGURE grt_overflow_tracks   $$overflow"
endef

# ----------------------------------------------------------------------
# Detailed routing gate: $(call route_gate,REPORT,OVERFLOW_LIMIT,WNS_LIMIT)
# ----------------------------------------------------------------------
define route_gate
	@awk -v overflow_limit=$(2) -v wns_limit=$(3) \
	  '$$1 == "grt_overflow_tracks" { overflow = $$2; seen_overflow = 1 } \
	   $$1 == "setup_wns_ns" { wns = $$2; seen_wns = 1 } \
	   END { if (!seen_overflow || !seen_wns) { print "ROUTE GATE: no figures in $(1)"; exit 1 } \
	         printf "ROUTE GATE: overflow %d tracks (limit %d), WNS %.3f ns (limit %.3f)\n", overflow, overflow_limit, wns, wns_limit; \
	         exit (overflow > overflow_limit || wns < wns_limit) }' $(1)
endef

# ----------------------------------------------------------------------
# Detailed route figures: $(call route_figures,DRC_REPORT,ROUTE_LOG)
# ----------------------------------------------------------------------
define route_figures
	@echo "FIGURE route_violations      $$(grep -c '^violation type' $(1) || true)"
	@echo "FIGURE antenna_nets          $$(sed -nE 's/.*ANT-0002\] Found ([0-9]+) net violations.*/\1/p' $(2) | tail -1)"
endef

# ----------------------------------------------------------------------
# Top clock tree options: $(TOP_TREE) on the stock flow's command line
# ----------------------------------------------------------------------
# laypnr's tree builder spends skew on timing unless -max_skew bounds it. At the
# top it clocked u_quarter_0 0.5 ns before the other quarters, so the trunk is
# bounded to keep the four quarter clock pins and the east region together.
TOP_TREE = CTS_ARGS="-sink_clustering_size 8 -max_skew 0.15"

# Unbounded, the quarter's tree of release 1.5's netlist came out with 175 ps of
# skew against release 1.4's 99 ps, and the top's ECO, timed on its views, resized
# 513 cells and still missed setup by 0.069 ns (run 144). Bounded, the tree has 104
# ps and the top's ECO ends at 0.000 ns after six cells (run 143).
QUARTER_TREE = CTS_ARGS="-sink_clustering_size 8 -max_skew 0.10"

# ----------------------------------------------------------------------
# Quarter repair options: $(QUARTER_REPAIR) on the stock flow's command line
# ----------------------------------------------------------------------
# The settings of tools/quarter_repair.tcl, read by flow/post_cts.tcl
QUARTER_REPAIR = REPAIR_SETTINGS=tools/quarter_repair.tcl
