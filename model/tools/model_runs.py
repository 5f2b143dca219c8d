# ==========================================================================
# model_runs.py  Parallel lane model runs with a verdict each
# ==========================================================================

import concurrent.futures


def run_all(jobs, calls, report):
    """Runs each (function, args) of calls on jobs workers and returns the
    count of failed runs.

    Results are taken in the order of calls. report(args, result) prints a
    run and returns whether it failed, and a run that raises counts as
    failed.
    """
    failed = 0
    with concurrent.futures.ProcessPoolExecutor(max_workers=jobs) as pool:
        futures = [(args, pool.submit(function, *args)) for function, args in calls]
        for args, future in futures:
            try:
                result = future.result()
            except Exception as error:
                failed += 1
                print(f"FAIL  run crashed: {type(error).__name__}: {error}", flush=True)
                continue
            failed += bool(report(args, result))
    return failed


def show_failures(failures, verbose=True):
    """Failure lines of one run, the first three unless verbose."""
    shown = failures if verbose else failures[:3]
    for text in shown:
        print(f"      {text}")
    if len(failures) > len(shown):
        print(f"      {len(failures) - len(shown)} more")
