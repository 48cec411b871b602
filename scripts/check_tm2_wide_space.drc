# ============================================================================
# check_tm2_wide_space.drc
# Own check of the kit's recommended rule TM2.bR on the final GDS
# ============================================================================
# SG13G2 Layout Rules, section 5.25 TopMetal2, rule TM2.bR: TopMetal2 lines
# stand at least 5.0 um apart where one of them is wider than 5.0 um and
# they run side by side for more than 50.0 um (not checked inside IND). The
# values are read from the kit's rule table.
#
# The kit's deck writes this rule as a separation check with KLayout's
# default shielding, under which the wide line's own edges hide its
# neighbour: at KLayout 0.30.8 it marks nothing between two 10 um lines
# 2 um apart over 100 um. This check makes the same separation transparent.
#
# Usage: klayout -b -r scripts/check_tm2_wide_space.drc -rd input=GDS
#            [-rd top_cell=CELL] [-rd report=LYRDB] [-rd stop=1]
# Prints one PASS or FAIL line and writes each space as a TM2.bR marker to the
# report. With stop=1 (make layout-checks and the bad-input case) a marker
# also stops the script with an error; the sign-off command runs it as an own
# deck and counts the report's markers. A missing input always stops it.
require "json"

def fail_check(message)
  puts "FAIL  tm2_wide_space: #{message}"
  raise "tm2_wide_space failed"
end

input_gds = $input or fail_check("no input GDS (-rd input=...)")
top_name  = ($top_cell && !$top_cell.empty?) ? $top_cell : "gorse_pxb"
File.exist?(input_gds) or fail_check("no GDS at #{input_gds}")

table = File.join(ENV["PDK_ROOT"].to_s, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks",
                  "sg13g2_tech_default.json")
File.exist?(table) or fail_check("no rule table at #{table}")
rules = JSON.parse(File.read(table))["drc_rules"] or fail_check("no drc_rules in #{table}")
space  = Float(rules.fetch("TM2_bR"))
width  = Float(rules.fetch("TM2_bR_w"))
length = Float(rules.fetch("TM2_bR_cr"))

begin
  source(input_gds, top_name)
rescue StandardError => error
  fail_check("cannot read #{top_name} of #{input_gds}: #{error.message}")
end
report("TM2.bR, own transparent check", $report) if $report && !$report.empty?
deep

topmetal2 = input(134, 0)
ind       = input(27, 0)
topmetal2.count > 0 or fail_check("no TopMetal2 drawing (134/0) in #{top_name} of #{input_gds}")

# Parts of a line wider than the rule's width, outside IND
wide = topmetal2.not(ind).sized(-width / 2.0).sized(width / 2.0)

# A run of more than the rule's length: the kit's deck adds 1 nm
markers = topmetal2.sep(wide, space.um, projection_limits((length + 0.001).um, nil), transparent)
markers.output("TM2.bR", "Min. space beside a line wider than #{width} um, over a run of more than #{length} um, " \
                         "is #{space} um") if $report && !$report.empty?

# Each space is found once from either side; count it once.
spaces = {}
markers.data.each do |pair|
  a = pair.first
  b = pair.second
  key = [a, b].map { |edge| [[edge.p1.x, edge.p1.y], [edge.p2.x, edge.p2.y]].sort }.sort
  box = pair.bbox
  spaces[key] ||= [box.center.x * 0.001, box.center.y * 0.001, pair.distance * 0.001]
end

summary = "#{topmetal2.count} TopMetal2 polygons, #{wide.count} wider than #{width} um; " \
          "rule: #{space} um beside a line wider than #{width} um over a run of more than #{length} um"
if spaces.empty?
  puts "PASS  tm2_wide_space: no space under the rule; #{summary}"
else
  list = spaces.values.sort.first(10).map { |x, y, d| format("%.2f um at (%.2f, %.2f)", d, x, y) }
  message = "#{spaces.size} space(s) under the rule: #{list.join('; ')}; #{summary}"
  if $stop == "1"
    fail_check(message)
  end
  puts "FAIL  tm2_wide_space: #{message}"
end
