set srams [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
[lindex $srams 1] setPlacementStatus PLACED
[lindex $srams 1] setLocation {*}[[lindex $srams 0] getLocation]
