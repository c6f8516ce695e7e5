# registers whose next state the fix changes, as the netlists name them
\u_link_tx.credit_timeout$_DFF_P_
