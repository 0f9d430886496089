# Repairs buffer no net against switching neighbours, which no limit asks for. The setting
# is kept in the database, so the floorplan sets it once for every later stage.
set_signoff_parts -noise_cures 0
