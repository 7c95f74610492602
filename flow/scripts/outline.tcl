# ============================================================================
# outline.tcl : die outline and macro columns of berea_cpe
# ============================================================================

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------
# 1.30:1, sized for 54% on the core less the keep-out from the area after
# the clock tree, hold repair and global-route repair (run 04).
set die_width   208.0
set die_height  160.0

# Rows sit on multiples of the 0.27 um row height from the die origin, as the
# M2 tracks expect. The core top is the highest row edge that is also on the
# 0.048 um M4 track pitch (a 2.16 um grid), so macros flush with it have their
# pins on track. The east edge is the last whole site.
set core_lx  1.08
set core_ly  1.08
set core_uy  [expr {2.16 * floor(($die_height - 1.08) / 2.16)}]
set core_ux  [expr {$core_lx + 0.054 * floor(($die_width - 2.0 * $core_lx) / 0.054)}]

# ----------------------------------------------------------------------------
# Southwest keep-out
# ----------------------------------------------------------------------------
set keepout_ux [expr {$die_width / 5.0}]
set keepout_uy [expr {$die_height / 4.0}]

# ----------------------------------------------------------------------------
# Macro columns, west edges in um
# ----------------------------------------------------------------------------
# The MAC stores pair off in two columns around a 30 um MAC channel at the
# east edge, u_state abuts the west MAC column, and u_keys stands 31 um west
# of u_state so that the AES unit sits between the key and state buses. The
# record buffer takes the west edge above the ingress pins and the microcode
# store starts at the keep-out's east edge, beside the sequencer.
set wide_width      16.72
set narrow_width     8.36
set mac_channel     30.0
set aes_channel     31.0

set record_x        $core_lx
set ucode_x         $keepout_ux
set mac_right_x     [expr {$core_ux - $narrow_width}]
set mac_left_x      [expr {$mac_right_x - $mac_channel - $narrow_width}]
set state_x         [expr {$mac_left_x - $wide_width}]
set keys_x          [expr {$state_x - $aes_channel - $wide_width}]
