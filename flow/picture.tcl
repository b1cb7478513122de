# ==============================================================================
# picture.tcl    Floorplan picture of the placed or routed slice
# ==============================================================================

# JHD_PICTURE_STAGE names the DEF (3_place or 6_final) and the picture.
set platform $::env(FLOW_HOME)/platforms/asap7
set stage 3_place
if {[info exists ::env(JHD_PICTURE_STAGE)]} {
    set stage $::env(JHD_PICTURE_STAGE)
}
set picture [dict get {3_place jhd_slice_placed.png 6_final jhd_slice_routed.png} $stage]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    read_lef $platform/lef/$memory.lef
}
read_def $stage.def

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Cell groups
# ------------------------------------------------------------------------------

# Without a window the viewer takes no highlight, so the cells are coloured by
# module view. The DEF is flat, so the modules below are made for the picture
# only and never written. The viewer gives modules the colours of a fixed list
# in the order they are made: orange, gold, lime and violet for these four.
proc picture_module {name} {
    set block [ord::get_db_block]
    set module [odb::dbModule_create $block $name]
    odb::dbModInst_create [$block getTopModule] $module picture_$name
    return $module
}
set crossbar_cells [picture_module crossbar]
set port_cells     [picture_module port_flops]
set memory_cells   [picture_module memories]
set other_cells    [picture_module cells]

# The flat netlist names the crossbar's registers (g_bank[b].data, their clock
# gates, g_response[p]) but calls its gates u_bank_array._N_, as it does the
# rest of the bank array. The crossbar's cells are therefore those named
# u_bank_array.* in the floorplan's placement group crossbar. Buffers that
# repair added to the group keep the colour of the other cells. The late
# change lifts the groups, so the picture is drawn from the first stepping.
proc group_members {block name} {
    set group [$block findGroup $name]
    if {$group eq "NULL"} {
        error "The DEF has no placement group $name."
    }
    set members [dict create]
    foreach inst [$group getInsts] {
        dict set members [$inst getName] 1
    }
    return $members
}
set crossbar_group [group_members $block crossbar]
set port_group     [group_members $block port_flops]

foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        $memory_cells addInst $inst
    } elseif {[$master getType] ne "CORE"} {
        continue
    } elseif {[string match u_bank_array.* $name] && [dict exists $crossbar_group $name]} {
        $crossbar_cells addInst $inst
    } elseif {([$master isSequential] || [string match port_driver* $name]) && [dict exists $port_group $name]} {
        $port_cells addInst $inst
    } else {
        $other_cells addInst $inst
    }
}
foreach module [list $crossbar_cells $port_cells $memory_cells $other_cells] {
    puts "Picture: [$module getName] [llength [$module getInsts]] instances"
}

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# Display controls work here only as options of save_image. Wires, supply
# straps and fill are left out. The placement regions are drawn as grey boxes,
# and the pin names, too dense to read at this scale, mark the pins below the
# south edge.
save_image -resolution 0.2 \
    -display_option {{Shape Types/Routing/*} false} \
    -display_option {{Shape Types/Special Routing/*} false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/*} false} \
    -display_option {{Misc/Instances/Names} false} \
    -display_option {{Misc/Module view} true} \
    -display_option {Misc/Regions true} \
    $picture
