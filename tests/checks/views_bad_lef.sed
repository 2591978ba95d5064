# Damage for the view check: re_valid renamed, and m_axis_tready without its
# antenna data
s/^  PIN re_valid$/  PIN re_valid_renamed/
s/^  END re_valid$/  END re_valid_renamed/
/^  PIN m_axis_tready$/,/^  END m_axis_tready$/{/ANTENNA/d}
