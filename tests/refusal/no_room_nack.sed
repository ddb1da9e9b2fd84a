# the receive rule before the NACK on returned room: a refusal after a NACK is only remembered
/^      if (refused_bc && bc_room()) room_nack();$/d
