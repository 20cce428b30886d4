# ============================================================================
# cut_macro_inputs.tcl   Routed database with every macro input cut
# ============================================================================

# Run by the layout tool with DB and OUT in the environment. Every input of
# every macro, other than its clocks, is disconnected, so that no timing path
# ends at a macro and scripts/worst_paths.tcl must stop at that class.
foreach name {DB OUT} {
    if {![info exists ::env($name)]} { error "cut_macro_inputs: $name is not set" }
}
read_db $::env(DB)

set cut 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[string match -nocase *clk* [[$iterm getMTerm] getName]]} continue
        $iterm disconnect
        incr cut
    }
}
if {$cut == 0} { error "cut_macro_inputs: no macro input found in $::env(DB)" }

write_db $::env(OUT)
puts "cut_macro_inputs: $cut macro inputs disconnected"
