# Rename instances that share a net's name

# The scan-enable buffers carry the names of the nets they drive. A Verilog
# reader can't hold a cell and a wire of one name in a module, so each such
# instance takes a suffix before the final netlist and SPEF are written.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] eq "NULL"} continue
    $inst rename "${name}_buffer"
    incr renamed
}
puts "final: $renamed instances renamed apart from their nets"
