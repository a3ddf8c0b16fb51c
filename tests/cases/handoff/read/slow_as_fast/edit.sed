s/^library (rpu_slow)/library (rpu_fast)/
