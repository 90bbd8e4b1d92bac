"""Run one flow stage's command and append its wall time and peak memory to a table."""
import os
import resource
import subprocess
import sys
import time


def main():
    table, stage, *command = sys.argv[1:]
    start = time.time()
    status = subprocess.call(command)
    wall = time.time() - start
    peak_gb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024
    threads = os.environ.get("THREADS", "")
    new = not os.path.exists(table)
    with open(table, "a") as out:
        if new:
            out.write("stage,threads,wall_min,peak_gb,status,finished\n")
        out.write(f"{stage},{threads},{wall / 60:.1f},{peak_gb:.1f},{status},"
                  f"{time.strftime('%Y-%m-%d %H:%M:%S', time.gmtime())}\n")
    sys.exit(status)


if __name__ == "__main__":
    main()
