# ------------------------------------------------------------------------------
# net_names.tcl
# Renaming of nets that share an instance name
# ------------------------------------------------------------------------------

# The SPEF reader takes a node of a net that is named like an instance for a
# pin of that instance, so such nets (the hand-placed clock buffers' outputs)
# are renamed before extraction and before a SPEF is read.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
    }
}
