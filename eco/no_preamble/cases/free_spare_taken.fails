taken_spares
