# Repairs leave the nets into and over the slices to the limits alone. laypnr
# also buffers them against crosstalk, which no limit asks for, and at a top
# that took thousands of buffers and overflowed the global route. The setting
# is kept in the database, and each stage sets it again all the same.
set_signoff_parts -noise_cures 0

# Once the clock tree is built, estimates foretell extraction from the kit's
# rules, on which the tree is balanced. On the platform's wire values alone
# the global route read the band's large gated trees 10 to 30 ps slower than
# they routed, and the repair here would pay for that skew in hold cells.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
}
