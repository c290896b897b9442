module hold_case (input a, output y);
  BUFx2_ASAP7_75t_R hold1 (.A(a), .Y(y));
